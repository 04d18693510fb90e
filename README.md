# Willet-CDE

Willet-CDE is the chromatic-dispersion estimator of a metro coherent receiver
DSP. It captures a block of up to 2,048 complex samples from the front end,
correlates it at 32 spacings so that firmware can center the search, and then
runs up to eight rounds of ten trial FIR filters. Each lane scores one
dispersion hypothesis by peak over mean output power, and each round centers
the next on the lowest score at half the step. The winning hypothesis leaves
on a valid/ready port with an interrupt. Firmware drives it over APB3.

The block `cde` is hardened flat on ASAP7 at 1.125 GHz with six SRAM macros.
It is signed off: one `make signoff` of commit 1d2f2df from a fresh clone
(flow run F07) rebuilt it from the RTL to GDS, and the whole sign-off run on
it (SO7) ends in SIGNOFF PASS, with 28 checks passed in both modes (`func`
and `shift`) at SS, TT and FF, and the six that have nothing to judge listed
as not applicable with their reasons. The project's own reports, checks and
hand-off views ran in the same `make signoff` and all pass. The same
checkout and build folder also pass `signoff run --release` (run SO8). `signoff/pending`
has no rows. The margins are thin: setup at SS is +1.0 ps and shift-mode hold
at FF +2.1 ps (see *What is open* below). The commits since then leave the
default flow's stages as F07 ran them and change the hand-off views' writer,
the testbench and the sign-off configuration. The whole sign-off run has not
been repeated on them: the views were checked on F07's build (`rebuilt`,
record *views*), and the release bars with the planted faults passed on F07's
build with the new testbench (run B10, record *bench*).

RTL freeze is declared at commit f584d9a. From then on an RTL change needs a
reason from a report, a review or a failing test, named in its commit, and CI
runs the coverage check as well as the mutants. No RTL change was made after
the freeze.

![Layout of cde in flow run F07, shaded by unit](runs/layout.png)

The picture shows the final database of flow run F07 (`make layout-picture
RUN=f07`). A cell takes its unit from the RTL instance in its name
(`u_capture` and `u_bank_read`, `u_delay_tap`, `g_lane[i]`, `u_sequencer` and
`u_divider`, `u_result`, `u_apb_bridge` and `u_regs`), or from the top-level
wire that its register drives. Logic cells, which flat synthesis numbers, take
the unit of most of their neighbours. Clock tree, repair and hold buffers and
the reset synchronizers are grey.

## Targets

Figures at SS (0.63 V, 100 C) with 5% OCV and the specification's clock
uncertainty unless a corner is named, from flow run F07 and sign-off run SO7,
both of commit 1d2f2df at the frozen RTL of commit f584d9a. Run records are in
`runs/` (F07 and SO7 in the record *flow-rebuild*).

| target | specification | measured | run | state |
|---|---|---|---|---|
| core clock at SS | 888.9 ps, setup slack >= 0 | +1.0 ps worst (lane 9 multiply-accumulate), 0 of 20,155 timed endpoints failing | SO7 | met |
| hold, both modes | no violation at any corner | worst +4.0 ps func at FF, +2.1 ps shift at FF (`scan_in[9]`) | SO7 | met |
| shift mode at 200 MHz | setup and hold met | setup +101.0 ps at SS, hold +2.1 ps at FF | SO7 | met |
| cells | about 52,000 | 47,112 synthesized, 53,445 routed (with taps, the clock tree, the scan enable tree and repair buffers) | SO7, F07 (`make reports`) | met; nothing padded |
| outline | 3:2 at 54% starting utilization | core 161.190 x 107.460 um, die 163.350 x 109.620 um (17,906.4 um2); 53.5% starting, 60.4% routed | F07 (`make reports`) | met, frozen in the plan |
| SLVT share | at most 35% of cells | 17.9% of 53,445 | F07 (`make reports`) | met |
| idle power | at most 15% of full load | 11.6% (2.3908 of 20.5339 mW standard-cell power) | F07 (`make checks`) | met |
| static IR drop | 2% per rail | 1.11% VDD, 1.05% VSS (7.0 mV at `u_score_table`) | SO7 | met |
| round overhead | under 320 cycles | 291 cycles | SO7 (bench) | met |
| read address to accumulator | at most 8 cycles, equal across lanes | 3 in every lane | F07 (`make reports`) | met |
| last tap to score registers | at most 6 cycles | 2 in every lane | F07 (`make reports`) | met |
| stage use | at least 60% of the period | 93.6% to 96.3% | F07 (`make reports`) | met |
| bank read timing | reported (design review, finding 8) | setup slack of the four banks' read paths 42.9 to 177.3 ps at SS, 278.0 to 350.1 ps at FF | F07 (`make reports`, run after `make signoff`) | met; the banks still differ by up to 134.3 ps |
| lane-control fanout | at most 24 sinks | 22 at most; 80 clones inside their lanes | F07 (`make reports`) | met |
| clock insertion and skew | reported (no target) | clk at SS 271.1 to 379.5 ps, skew 108.4 ps over 4,715 pins, 20.0 ps over the 83 port registers; pclk skew 2.9 ps; clk at FF 149.5 to 230.0 ps | F07 (`make reports`) | reported |
| clocks | clock-pin slew at TT at most 60 ps, port skew | 34.7 ps worst; port skew 15.4 ps on clk against 44.4 | SO7 | met |
| DRC | no error class beyond a stock block's | none; 22,508 markers in 15 rules that stock blocks also break, not judged; the deck ran on 38 of 187 windows | SO7 | met |
| LVS, routing, grid | clean | clean; antenna not applicable (the kit states no antenna rules) | SO7 | met |
| netlist against RTL | equal | final equal to synthesized (`equiv`); 4,576 of 5,053 registers proved equal to the RTL, 0 differences in 64 random runs of 20,000 cycles (`rtl`) | SO7 | met |
| testbench | every run passes, 90% coverage | 11 of 11 runs on the synthesized and final netlists; lines 99.2%, branches 97.9%; mutants 29 of 30 and 16 of 20 (control) | SO7 | met |
| scan | every chain shifts | 16 chains of 4,799 flops, longest 337, on the final netlist | F07 (`make checks`) | met |
| four-state reset | no unknown control output after reset | none in 2,091 samples | F07 (`make checks`) | met |
| hand-off views | GDS, LEF, Liberty at SS and FF, netlists, SPEF, SDC | 10 views in `build/handoff` | F07 (`make handoff`) | met |

### Closed since SO7

- The outline is frozen in the flow settings (core 161.190 x 107.460 um), the
  locked limits hold it as the `die_area_um2` goal, and the floorplan check
  fails on any other outline (record *outline-frozen*, run K01).
- The abstract LEF, both Liberty models and both SDCs are committed in
  `views/`, and `signoff/cde.toml` holds them to the ones that `make handoff`
  builds (`[[rebuilt]]`). `make handoff` checks each view's pins,
  obstructions, straps, arcs, capacitances, area and that each SDC stands
  alone. The Liberty arcs now carry the block's derates, and all 26 arcs of
  `runs/excerpts/f07_so7_views.txt` agree with SO7's timing of the same paths
  within 0.1 ps (record *views*, runs V01 and V02).
- Six design-review hazards are planted as `[[fault]]` entries with
  `release = true`, and each fails `bench` (runs B06 and B10). The mutants
  ran at seeds 2 and 3 (B04, B05); a new `saturated` case kills the three
  survivors that a test could reach (B08), and the others have reasons in
  the record *bench*. The idle-power check catches mutant 106's fault, a
  lane clock gate held open: 17.8% of full load against the 15% limit (B03).
- The idle-power report names its activity windows and splits idle power by
  unit into gated, ungated and logic (`runs/excerpts/f07_idle_power.txt`),
  and the layout picture is drawn by unit (`make layout-picture`).

### In trial

Two flow changes are in the repository as stages that you select, and the
signed-off flow stays the default until a sign-off run shows them holding:

- `CTS_STAGE=cts_balanced` lets the tree builder balance the root gates'
  subtrees and clocks the SRAM macros from a trunk of their own. At the tree
  stage it read 40.3 ps of skew against 112.5 ps for F07's tree, with 1,324
  hold buffers after the tree against 2,125 (record *clock-tree*).
- `ECO_STAGE=eco_incremental` reroutes only the nets that the ECO touches. It
  takes as long as the full reroute, and in F08 it stopped with DRT-1231 on
  a pin that pin access had reached. Routing again with that cell's nets
  opened only moved the stop to another pin (record *eco-incremental*).

Run F08, a `make signoff` with both, had not reached sign-off when these
figures were written, and F09, with the margins of F07, was stopped at
detailed routing.

### What is open

Nothing fails in SO7, and these weaknesses remain:

- Setup at SS (+1.0 ps) and shift-mode hold at FF (+2.1 ps) pass by small
  margins. Both rest on Vt swaps made after the ECO's reroute (stages
  `eco_vt` and `eco_shift`), because the reroute moved setup by 14 to 15 ps
  and took the shift stage's 10 ps of hold margin.
- The ECO's hold repair works in functional mode only, and the flow's own
  reading of shift hold, with both corners in one session, is about 7 ps worse
  than sign-off's.
- About 2,100 hold buffers go in after the default clock tree, most of them
  at the SRAM macros' write data and the scan inputs (record *clock-tree*).
- The cause of DRT-1231 inside the router is not found.
- DRC has run on 71 of the die's 187 windows of F07 (SO7 and seed 2). Twelve
  seeds are chosen to draw the 153 windows that any seed drew in 64 tries; 34
  windows that lie mostly over the black-box macros were never drawn
  (record *drc-cover*).
- The `rtl` check proves 4,576 of 5,053 registers; the other 477 compare
  points rest on random simulation. The mutant check passes with five
  survivors at the default seed (12, 90, 96, 106, 107) and nine more at
  seeds 2 and 3, each with a reason and none with a test.
- The Liberty clock-to-output arcs hold the late value only, so hold at the
  top on the block's outputs is optimistic by an early and late spread that
  is not measured. The LEF obstructions cover the signal pins.
- The SRAM macros have typical views only, timed with a 10% derate, so every
  figure through them is an estimate, and their power is the specification's
  figure.
- The four bank macros differ in read-path setup slack by up to 134.3 ps
  at SS (42.9 ps at `u_bank_b0`), though each meets setup.
- Release 1.0 has not been made. It needs one `make signoff` and
  `signoff run --release` on the same build of the commit that carries the
  committed views and the faults.

## Using the repository

You need the installed EDA tools of this machine: `signoff` (the project's
sign-off command, required), Yosys with `read_slang`, OpenROAD, Verilator,
Icarus Verilog and KLayout, with the ASAP7 platform in `$FLOW_HOME`.

The test command, which `.ci/run` calls, is:

    make ci

It regenerates the reference model's cases, runs
`signoff run signoff/cde.toml --only lock,design,bench,coverage,mutants`,
takes the flow through detailed placement with its floorplan check, and runs
`signoff run signoff/cde.toml --early` on the placed database.

`make signoff` rebuilds everything from a clean build folder to GDS, writes
the hand-off views (`make handoff`), runs the whole
`signoff run signoff/cde.toml`, then `make reports` and `make checks`. Only SIGNOFF PASS from the `signoff` command is sign-off.

Other targets:

| target | what it does |
|---|---|
| `make model` | writes the test cases in `tests/cases/` and checks the model |
| `make sim` | builds the testbench with Verilator and runs every run |
| `make flow-report` | synthesis through detailed placement, reports and the floorplan check |
| `make flow-gds` | the whole flow to the final database, views and GDS |
| `make reports` | stage balance and latency, fanout and clone placement, SLVT share, outline, utilization and pin sides, clock insertion and skew, and the bank macros' read-path slack at SS and FF, on the final database |
| `make checks` | scan shift through every chain, four-state reset simulation and idle power |
| `make handoff` | GDS, abstract LEF, Liberty at SS and FF, netlists, SPEFs and SDCs in `build/handoff`, each LEF, Liberty and SDC checked as it is written |
| `make handoff-check` | the same checks on the views in `build/handoff` as they stand |
| `make views` | copies the abstract LEF, both Liberty models and both SDCs from `build/handoff` into `views/`, which sign-off holds to the ones just built |
| `make views-excerpt RUN=name SIGNOFF_RUN=name` | the Liberty arcs of a few ports and both clocks beside the sign-off timing of the same paths, in `runs/excerpts/` |
| `make signoff` | all of the above from a clean build folder, and the whole sign-off run, which records its figures in `runs/signoff.csv`; `CTS_STAGE=cts_balanced` and `ECO_STAGE=eco_incremental` select the stages in trial |
| `make excerpts RUN=name` | short excerpts of the worst setup and hold paths of both modes from the last sign-off run, in `runs/excerpts/` |
| `make report-excerpts RUN=name` | short excerpts of the stage-balance and idle-power reports of the last flow run, in `runs/excerpts/` |
| `make layout-picture RUN=name` | `runs/layout.png`, the final database's cells shaded by unit with the macros, pins and M8 and M9 straps |

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | the plan, the interface, the design review and integration notes |
| `rtl/` | the SystemVerilog RTL, one module per file |
| `sim/` | simulation models of the three SRAM macros and the clock gate cell |
| `model/` | the bit-exact reference model in Python |
| `tb/` | the self-checking top-level testbench |
| `tests/cases/` | test cases written by the model |
| `constraints/` | one SDC per mode (`func`, `shift`) |
| `views/` | the abstract LEF, the Liberty models at SS and FF and the SDCs of both modes, as handed to chip integration |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `signoff/` | sign-off configuration, the locked limits and open items |
| `runs/` | run table, run records and the layout picture |
