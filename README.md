# Willet-CDE

Willet-CDE is the chromatic-dispersion estimator of a metro coherent receiver
DSP. It captures a block of up to 2,048 complex samples from the front end,
correlates it at 32 spacings so that firmware can center the search, and then
runs up to eight rounds of ten trial FIR filters. Each lane scores one
dispersion hypothesis by peak over mean output power, and each round centers
the next on the lowest score at half the step. The winning hypothesis leaves
on a valid/ready port with an interrupt. Firmware drives it over APB3.

The block `cde` is hardened flat on ASAP7 at 1.125 GHz with six SRAM macros.
Release 1.0 is signed off on commit 0768462: one `make signoff` of that
commit from a fresh clone with an empty build folder (flow run F12) rebuilt
it from the RTL to GDS, and the whole sign-off run on it (SO10) ends in
SIGNOFF PASS, with 29 checks passed in both modes (`func` and `shift`) at
SS, TT and FF, and the five that have nothing to judge listed as not
applicable with their reasons. `signoff run --release` on the same build,
with the committed hand-off views and the six planted faults, ends in
SIGNOFF PASS as well (SO11). The project's own reports and checks ran in the
same `make signoff` and all pass. `signoff/pending` has no rows.

F12 builds the balanced clock tree, which took the skew over the clk
registers at SS from 108.4 ps (F07, the previous sign-off) to 42.1 ps and
removed 790 hold buffers. Setup at SS still passes by a small margin
(+1.5 ps), as does shift-mode hold (+2.4 ps); see *What is open*.

RTL freeze is declared at commit f584d9a. From then on an RTL change needs a
reason from a report, a review or a failing test, named in its commit, and CI
runs the coverage check as well as the mutants. No RTL change was made after
the freeze.

![Layout of cde in flow run F12, shaded by unit](runs/layout.png)

The picture shows the final database of flow run F12 (`make layout-picture
RUN=f12`). A cell takes its unit from the RTL instance in its name
(`u_capture` and `u_bank_read`, `u_delay_tap`, `g_lane[i]`, `u_sequencer` and
`u_divider`, `u_result`, `u_apb_bridge` and `u_regs`), or from the top-level
wire that its register drives. Logic cells, which flat synthesis numbers, take
the unit of most of their neighbours. Clock tree, repair and hold buffers and
the reset synchronizers are grey.

## Targets

Figures at SS (0.63 V, 100 C) with 5% OCV and the specification's clock
uncertainty unless a corner is named, from flow run F12 and sign-off runs
SO10 and SO11, all of commit 0768462 at the frozen RTL of commit f584d9a.
Run records are in `runs/` (F12, SO10 and SO11 in the record *release*; the
clock tree's before-and-after table in *clock-tree*), and the run table is
`runs/table.rst`.

| target | specification | measured | run | state |
|---|---|---|---|---|
| core clock at SS | 888.9 ps, setup slack >= 0 | +1.5 ps worst (lane 6 multiply-accumulate), 0 of 20,155 timed endpoints failing | SO10 | met |
| hold, both modes | no violation at any corner | worst +6.1 ps func at FF; shift +2.4 ps at SS and +3.4 ps at FF (`scan_in[11]`, `scan_in[4]`) | SO10 | met |
| shift mode at 200 MHz | setup and hold met | setup +99.6 ps at SS, hold +2.4 ps at SS | SO10 | met |
| cells | about 52,000 | 47,112 synthesized, 52,653 routed (with taps, the clock tree, the scan enable tree and repair buffers) | SO10, F12 (`make reports`) | met; nothing padded |
| outline | 3:2 at 54% starting utilization | core 161.190 x 107.460 um, die 163.350 x 109.620 um (17,906.4 um2, the `die_area_um2` goal); 53.5% starting, 60.1% routed | SO10, F12 (`make reports`) | met, frozen in the flow |
| SLVT share | at most 35% of cells | 18.0% of 52,653 | F12 (`make reports`) | met |
| idle power | at most 15% of full load | 11.8% (2.4215 of 20.5071 mW standard-cell power); F07 read 11.6%, and the clock tree on the free clocks now draws 0.039 mW more in idle, for the delay buffers that line the gates' subtrees and the macros' trunk up with the ungated registers | F12 (`make checks`) | met |
| static IR drop | 2% per rail | 1.11% VDD, 1.05% VSS (7.0 mV at `u_score_table`) | SO10 | met |
| round overhead | under 320 cycles | 291 cycles | SO10 (bench) | met |
| read address to accumulator | at most 8 cycles, equal across lanes | 3 in every lane | F12 (`make reports`) | met |
| last tap to score registers | at most 6 cycles | 2 in every lane | F12 (`make reports`) | met |
| stage use | at least 60% of the period | 93.6% to 96.7% | F12 (`make reports`) | met |
| bank read timing | reported (design review, finding 8) | setup slack of the four banks' read paths 158.8 to 273.7 ps at SS, 363.7 to 425.2 ps at FF | F12 (`make reports`) | met; the banks differ by up to 115.0 ps |
| lane-control fanout | at most 24 sinks | 22 at most; 80 clones inside their lanes | F12 (`make reports`) | met |
| clock insertion and skew | reported (no target) | clk at SS 298.2 to 340.3 ps, skew 42.1 ps over 4,715 pins, 12.8 ps over the 83 port registers; pclk skew 2.9 ps; clk at FF 166.9 to 197.3 ps | F12 (`make reports`) | reported |
| clocks | clock-pin slew at TT at most 60 ps, port skew | 33.6 ps worst; port skew 9.6 ps on clk against 44.4 | SO10 | met |
| DRC | no error class beyond a stock block's, over the whole die | none; 22,508 markers in 15 rules that stock blocks also break, not judged (SO10). All 187 windows checked: 152 drawn by SO10 and twelve more seeds, each passing, and the 35 that the draw never picks by the project's own stand-in, 0 violations | SO10, D63 to D74, W02 | met; 35 windows by the own check (see *What is open*) |
| LVS, routing, grid | clean | clean; antenna not applicable (the kit states no antenna rules) | SO10 | met |
| netlist against RTL | equal | final equal to synthesized (`equiv`); 4,576 of 5,053 registers proved equal to the RTL, 0 differences in 64 random runs of 20,000 cycles (`rtl`) | SO10 | met |
| testbench | every run passes, 90% coverage | 11 of 11 runs on the synthesized and final netlists; lines 99.2%, branches 97.9%; mutants 29 of 30 and 16 of 20 (control) | SO10 | met |
| planted faults | each fails the bench | 6 of 6 design-review hazards fail `bench` | SO11 | met |
| scan | every chain shifts | 16 chains of 4,799 flops, longest 337, on the final netlist | F12 (`make checks`) | met |
| four-state reset | no unknown control output after reset | none in 2,091 samples | F12 (`make checks`) | met |
| hand-off views | GDS, LEF, Liberty at SS and FF, netlists, SPEF, SDC | 10 views in `build/handoff`; the LEF, both Liberty models and both SDCs committed in `views/` and equal to the built ones (`rebuilt`) | F12 (`make handoff`), SO10 | met |

The stage-balance and idle-power reports of F12 are excerpted in
`runs/excerpts/f12_stages.txt` and `runs/excerpts/f12_idle_power.txt`, and
the worst paths of SO10 in `runs/excerpts/so10_*.txt`.

### What is closed

- The clock tree balances the root gates' subtrees against the ungated
  registers and clocks the SRAM macros from a trunk of their own. Against
  F07 the skew over the clk registers at SS fell from 108.4 to 42.1 ps, the
  hold buffers from 2,660 to 1,870 and the cells from 53,445 to 52,653, and
  all four banks gained read-path slack (record *clock-tree*, F10 and F12).
- The outline is frozen in the flow settings (core 161.190 x 107.460 um), the
  locked limits hold it as the `die_area_um2` goal, and the floorplan check
  fails on any other outline (record *outline-frozen*, run K01).
- The cause of the incremental ECO's DRT-1231 stops is found: wires that the
  full route cut at a router window's edge and that end on their pin away
  from its access points. The incremental stage now opens those wires too,
  and on F08's database it routed through with no violation (record
  *eco-incremental*, runs Q01 to Q03 and E03).
- DRC covers the whole die: twelve further seeds of the `drc` check on the
  released layout (D63 to D74) and the sign-off run's own draw checked 152
  of the 187 windows, and the project's own check ran the flow's deck on the
  other 35 (W02). It was seen failing on a planted M2 spacing error (W01,
  record *drc-cover*, `runs/excerpts/f12_drc_cover.txt`).
- The abstract LEF, both Liberty models and both SDCs are committed in
  `views/`, and sign-off holds them to the ones that `make handoff` builds
  (`[[rebuilt]]`). `make handoff` checks each view's pins, obstructions,
  straps, arcs, capacitances, area and that each SDC stands alone. The
  Liberty arcs carry the block's derates, and all 26 arcs of
  `runs/excerpts/f12_so10_views.txt` agree with SO10's timing of the same
  paths within 1% or 0.5 ps (record *views*).
- Six design-review hazards are planted as `[[fault]]` entries with
  `release = true`, and each fails `bench` (SO11). The mutants ran at seeds
  2 and 3 (B04, B05), and the idle-power check catches mutant 106's fault,
  a lane clock gate held open (B03, record *bench*).
- The idle-power report names its activity windows and splits idle power by
  unit into gated, ungated and logic, and the layout picture is drawn by
  unit.

### What is open

Nothing fails in SO10 or SO11, and these weaknesses remain:

- Setup at SS (+1.5 ps) and shift-mode hold (+2.4 ps at SS) pass by small
  margins. The ECO repaired setup to +12.0 ps on the routed extraction, its
  full reroute took 14.5 ps of it, and two Vt swaps after it (`eco_vt`)
  brought it back to +1.5 ps. Shift-mode hold needed no swap after routing in
  F12, but the flow's own reading of it (+2.5 ps) has no margin left either.
- The flow's `eco` stage still destroys every signal wire and routes the
  whole block again. The incremental ECO (`ECO_STAGE=eco_incremental`) ran
  through on F08's database (E03) but has not reached a sign-off run, so it
  is not the default. Timing repair on global-route parasitics did not
  finish a pass at this size, so most setup repair still waits for the
  routed database, and the ECO's hold repair after routing reads the
  functional mode only.
- The `drc` check's draw never picks a window that lies mostly over a
  black-box macro, in 77 draws over F07 and F10. Those 35 windows rest on
  the project's own stand-in (`make drc-own`), not on sign-off. This is a
  limit of the `signoff` command; it cannot stand as a row in
  `signoff/pending`, because a row must name a check under which something
  fails, and `drc` passes.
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
- The four bank macros differ in read-path setup slack by up to 115.0 ps
  at SS (158.8 ps at the worst bank), though each meets setup.

### Release 1.0

Release 1.0 is commit 0768462's design: `make signoff` from a fresh clone
(F12, SO10), then `signoff run signoff/cde.toml --release` on the same build
(SO11), with the five committed views under `[[rebuilt]]` and the six
`[[fault]]` entries planted. SO10 ended in SIGNOFF PASS with 29 checks passed,
and SO11 in SIGNOFF PASS with 31, every fault failing `bench` (record
*release*, `runs/excerpts/so10_verdict.txt` and `so11_verdict.txt`). SO11 ran
on commit 2333adc, which adds SO10's figures in `runs/signoff.csv` and
records to 0768462. The commits after 0768462 add records, documents and the
picture, and change no input of the flow or of the design.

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
| `make signoff` | all of the above from a clean build folder, and the whole sign-off run, which records its figures in `runs/signoff.csv`; `CTS_STAGE=cts` selects F07's clock tree and `ECO_STAGE=eco_incremental` the incremental ECO, which has not reached sign-off |
| `make excerpts RUN=name` | short excerpts of the worst setup and hold paths of both modes from the last sign-off run, in `runs/excerpts/` |
| `make report-excerpts RUN=name` | short excerpts of the stage-balance and idle-power reports of the last flow run, in `runs/excerpts/` |
| `make layout-picture RUN=name` | `runs/layout.png`, the final database's cells shaded by unit with the macros, pins and M8 and M9 straps |
| `make drc-cover DRC_RUNS="..."` | the DRC windows that the given sign-off runs drew, and those that none drew, in `build/reports/drc_cover.txt` |
| `make drc-own DRC_RUNS="..."` | the flow's KLayout deck on the windows that no run drew, judged against the stock rules of those runs: the stand-in for the windows that the `drc` check never draws (needs KLayout's Python module) |
| `make drc-own-bad DRC_RUNS="..."` | plants an M2 spacing error in one such window and passes only if `drc-own` fails on it |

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
