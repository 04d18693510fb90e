# Willet-CDE

Willet-CDE is the chromatic-dispersion estimator of a metro coherent receiver
DSP. It captures a block of up to 2,048 complex samples from the front end,
correlates it at 32 spacings so that firmware can center the search, and then
runs up to eight rounds of ten trial FIR filters. Each lane scores one
dispersion hypothesis by peak over mean output power, and each round centers
the next on the lowest score at half the step. The winning hypothesis leaves
on a valid/ready port with an interrupt. Firmware drives it over APB3.

The block `cde` is hardened flat on ASAP7 at 1.125 GHz with six SRAM macros.
Release 1.4 is the layout of flow run F18, signed off at commit 16a3631.
F17, a `make signoff` of commit ba10c97 from a fresh clone with an empty
build folder on 8 threads, built the block from the RTL; F18 took F17's build
folder on from the new `eco_skew` stage with the flow of the release commit
and wrote the views. Its sign-off run SO21 ended in SIGNOFF PASS, and so did
`signoff run signoff/cde.toml --release` (SO22) on the same build and
commit. `make reports` and `make checks`, the top-level trial among them,
ran on F18 and all pass. `signoff/pending` has no rows.

Release 1.4 mends two defects and is laid out again:

- For one `clk` cycle at the end of every capture the register block saw
  the capture as neither busy nor waiting, so `STATUS` read no state, `ARM`
  was accepted and the completed block was dropped. A unit's done pulse now
  counts as busy and its start strobe as armed or busy, so each flag falls at
  the edge at which the state after it rises (bench run `edges`, runs T06
  and T07, record *capture-end*).
- The first stages of the five `cde_sync` synchronizers were scan flops, and
  each drove the next flop's scan input besides its second stage. They are
  now plain flops outside the chains, and the floorplan check follows each
  first stage to the flops it reaches (runs A01 and F17, record
  *scan-first-stages*).

The relayout missed setup by 28.4 ps after its ECO (F17, SO19), in lane 1's
accumulator, whose paths were already SLVT at the largest size. The new
`eco_skew` stage clocks such registers later, and `eco_pins` keeps the
tracks beside each pin clear, because the top-level trial found no access
point on `snap_q[16]` in F17's abstract (record *useful-skew*). The workload
run now measures the round overhead with the `CTRL` write back to back after
another access as well (run B11, record *bench*), and the sign-off size check
reads the planned 52,000 cells.

RTL freeze is declared at commit f584d9a. From then on an RTL change needs a
reason from a report, a review or a failing test, named in its commit, and CI
runs the coverage check as well as the mutants. The register block has
changed once since, in commit ba10c97, for the status gap above.

![Layout of cde in flow run F18, shaded by unit](runs/layout.png)

The picture shows the final database of flow run F18 (`make layout-picture
RUN=f18`). A cell takes its unit from the RTL instance in its name
(`u_capture` and `u_bank_read`, `u_delay_tap`, `g_lane[i]`, `u_sequencer` and
`u_divider`, `u_result`, `u_apb_bridge` and `u_regs`), or from the top-level
wire that its register drives. Logic cells, which flat synthesis numbers, take
the unit of most of their neighbours. Clock tree, repair, hold and skew buffers
and the reset synchronizers are grey.

## Targets

Figures at SS (0.63 V, 100 C) with 5% OCV and the specification's clock
uncertainty unless a corner is named, from flow run F18 and its sign-off
runs SO20, SO21 and SO22 (commit 16a3631). Run records are in `runs/`
(F17 to F18 and SO19 to SO22 in *release-1.4* and *useful-skew*; the RTL
mend in *capture-end*; the scan chains in *scan-first-stages*; the DRC cover
in *drc-cover*; the views in *views*, the supply feed in *supply-feed*, the
top-level trial in *top-trial*; the ECO in *eco-incremental*; earlier
releases in *release-1.3*, *release-1.2*, *release-1.1* and *release*), and
the run table is `runs/table.rst`.

| target | specification | measured | run | state |
|---|---|---|---|---|
| core clock at SS | 888.9 ps, setup slack >= 0 | +4.4 ps worst (lane 1, `acc_real[22]` to `real_carry_row[8]`), 0 of 20,145 timed endpoints failing | SO21 | met |
| hold, both modes | no violation at any corner | worst +5.3 ps at FF in both modes, on a lane 3 scan input from lane 2; shift +8.1 ps at SS (`scan_in[9]`) | SO21 | met |
| shift mode at 200 MHz | setup and hold met | setup +92.5 ps at SS, hold +8.1 ps at SS and +5.3 ps at FF | SO21 | met |
| cells | about 52,000 | 47,128 synthesized (44,772 without buffers and ties, against the sign-off bar of 78,000, 1.5 times the planned 52,000), 53,813 routed (with taps, the clock tree, the scan enable tree, repair buffers and 100 skew buffers) | SO21, F18 (`make reports`) | met; nothing padded |
| outline | 3:2 at 54% starting utilization | core 161.190 x 107.460 um, die 163.350 x 109.620 um (17,906.4 um2, the `die_area_um2` goal); 53.5% starting, 60.6% routed | SO21, F18 (`make reports`) | met, frozen in the flow |
| SLVT share | at most 35% of cells | 20.7% of 53,813 | F18 (`make reports`) | met |
| idle power | at most 15% of full load | 12.4% (2.607 of 21.093 mW standard-cell power; release 1.3 read 12.3%); leakage is 1.565 mW of the idle power | F18 (`make checks`) | met |
| static IR drop | 2% per rail | 1.11% VDD (7.0 mV at `u_score_table`), 1.25% VSS (7.9 mV at `u_dtap_table`), fed at the 80 Pad crossings a net that the integration guide prescribes | SO21 | met; 0.75% left to the chip's grid |
| round overhead | under 320 cycles | 297 cycles with the `CTRL` write back to back after another access, 291 after an idle bus | SO21 (bench), B11 | met |
| read address to accumulator | at most 8 cycles, equal across lanes | 3 in every lane | F18 (`make reports`) | met |
| last tap to score registers | at most 6 cycles | 2 in every lane | F18 (`make reports`) | met |
| stage use | at least 60% of the period | 91.6% to 98.2% | F18 (`make reports`) | met |
| bank read timing | reported (design review, finding 8) | setup slack of the four banks' read paths 132.3 to 236.9 ps at SS, 358.7 to 422.6 ps at FF | F18 (`make reports`) | met; the banks differ by up to 104.6 ps |
| lane-control fanout | at most 24 sinks | 22 at most; 80 clones inside their lanes | F18 (`make reports`) | met |
| clock insertion and skew | reported (no target) | clk at SS 297.5 to 400.3 ps, skew 102.8 ps over 4,715 pins, of which the skew buffers of `eco_skew` make the late end on purpose; 19.2 ps over the 83 port registers; pclk skew 4.8 ps; clk at FF 166.8 to 226.2 ps | F18 (`make reports`) | reported |
| clocks | clock-pin slew at TT at most 60 ps, port skew | 58.8 ps worst clock-pin slew at TT (`u_capture.last_addr[0]`); port skew 11.3 ps on clk at SS against 44.4 | SO21 | met |
| DRC | no error class beyond a stock block's, over the whole die | none; 22,681 markers of rules that stock blocks also break, not judged (SO21). All 187 windows checked on F18's layout: 153 drawn by thirteen runs of the `drc` check (D113 to D125), each passing, and the 34 that the draw never picks by the project's own stand-in, 0 violations (W06) | SO21, D113 to D125, W06 | met; 34 windows by the own check (see *What is open*) |
| LVS, routing, grid | clean | clean; antenna not applicable (the kit states no antenna rules) | SO21 | met |
| netlist against RTL | equal | final equal to synthesized (`equiv`); 4,668 of 5,053 registers proved equal to the RTL, 0 differences in 64 random runs of 20,000 cycles (`rtl`) | SO21 | met |
| testbench | every run passes, 90% coverage | 12 of 12 runs on the synthesized and final netlists; lines 99.2%, branches 97.9%; mutants 29 of 30 and 16 of 20 (control) | SO21 | met |
| planted faults | each fails the bench | 6 of 6 design-review hazards fail `bench` | SO22 | met |
| scan | every chain shifts | 16 chains of 4,794 flops, longest 337, on the final netlist | F18 (`make checks`) | met |
| four-state reset | no unknown control output after reset | none in 2,091 samples | F18 (`make checks`) | met |
| hand-off views | GDS, LEF, Liberty at SS and FF, netlists, SPEF, SDC | 10 views in `build/handoff`; the LEF, the eight Liberty models and both SDCs committed in `views/` and equal to the built ones (`rebuilt`, SO21); every one of the 204 pins has the full opening in the abstract | F18 (`make handoff`), SO21 | met |
| top-level trial | (the project's own check of the views) | 14 of 14 checks pass on F18's views: 0 route violations, 204 of 204 pins reached, no top-level shape over an obstruction, 16 of 16 straps joined, 0 new markers at the block, every expected arc at SS and FF in both modes; F17's views stopped the route with DRT-0073 on `snap_q[16]` | F18 (`make checks`) | met |

The stage-balance and idle-power reports of F18 are excerpted in
`runs/excerpts/f18_stages.txt` and `runs/excerpts/f18_idle_power.txt`, and
the worst paths of SO20, which SO21 repeats, in `runs/excerpts/so20_*.txt`.

### What is closed

- Every consumer of the capture's, the sweep's and the search's state sees
  it change at one `clk` edge: `STATUS`, `BLOCK`, `INT_STATUS` and the
  `ARM`, `SWEEP` and `SEARCH` checks. The bench run `edges` steps commands
  and status reads across each end one cycle at a time; it fails on release
  1.3's register block (T06) and passes now (T07), on the RTL and both
  netlists (SO21).
- No synchronizer's first stage drives anything but its second stage. The
  floorplan check follows each of the seven first stages to the flops it
  reaches and fails a first stage at any place of a chain; it failed on
  release 1.3's stitch (A01) and passes in F18.
- The flow times the routed block as sign-off does: F18's final session read
  setup +4.43 ps and hold +5.29 ps, SO20 +4.432 and +5.289 ps (record
  *flow-signoff-correlation*, runs K02 and K03).
- Every one of the 204 pins has the full opening in the abstract, since
  `eco_pins` clears the tracks beside each pin near the edge. The abstract
  check now fails an opening that ends with its pin; it failed F17's
  abstract on 12 pins (record *useful-skew*).
- The clock tree balances the root gates' subtrees against the ungated
  registers and clocks the SRAM macros from a trunk of their own. Against
  F07 the skew over the clk registers at SS fell from 108.4 to 42.1 ps, the
  hold buffers from 2,660 to 1,870 and the cells from 53,445 to 52,653, and
  all four banks gained read-path slack (record *clock-tree*, F10 and F12).
- The outline is frozen in the flow settings (core 161.190 x 107.460 um), the
  locked limits hold it as the `die_area_um2` goal, and the floorplan check
  fails on any other outline (record *outline-frozen*, run K01).
- Most setup repair happens before detailed routing: the `global_route`
  stage repairs every failing endpoint on its global-route parasitics by Vt
  swaps, sizing and pin swaps, then repairs hold. It takes setup there from
  -47.6 to -21.4 ps and TNS from -5,821.7 to -222.7 ps, and the routed
  database meets setup before the ECO (+4.3 ps, against -22.0 ps in release
  1.1). The ECO's repair then changes 19 cells and 4 Vt, touching 70 nets
  instead of 508, and no Vt swap follows its route (record
  *eco-incremental*, runs E06, E07 and F15).
- The routed ECO is incremental and is the flow's `eco` stage. It reroutes
  only the nets of the cells that it added, resized, moved or reconnected,
  and the nets whose wire ends on a pin exactly on a gcell line: such a cut
  end, away from the pin's access points, was the cause of the DRT-1231
  stops (runs Q01 to Q03). In the release build it rerouted 171 nets with
  no violation, and setup moved from +12.3 ps after the repair to +8.3 ps
  after the route (record *eco-incremental*, E07 and F15; release 1.1
  rerouted 1,233 nets and needed 12 Vt swaps after its route). The full
  reroute of F07 to F12 stays selectable as `ECO_STAGE=eco`.
- Hold repair after routing reads both modes: a shift-mode session on the
  routed database plans the hold buffers on scan-only paths, and the ECO
  inserts and routes them with its own edits. Shift-mode hold after routing
  rose from +2.5 to +5.6 ps in the flow's reading when it first ran (record
  *eco-incremental*, runs H01 and E05); in F15 the plan found nothing under
  its margin (+5.8 ps at FF) and added no buffer.
- DRC covers the whole die of the release 1.2 layout: thirteen runs of the
  `drc` check on E07's final database (D87 with the default seed, which draws
  SO15's windows, and D88 to D99 with twelve further seeds; F15's GDS differs
  from E07's only in date records) checked 153 of the 187 windows, and the
  project's own check ran the flow's deck on the other 34 (W04). It was seen
  failing on a planted M2 spacing error (W01, record *drc-cover*,
  `runs/excerpts/e07_drc_cover.txt`).
- The abstract LEF, the eight Liberty models and both SDCs are committed in
  `views/`, and sign-off holds them to the ones that `make handoff` builds
  (`[[rebuilt]]`, 11 entries). `make handoff` checks each view as it is
  written. The SDC views list the macros' derates sorted, since `write_sdc`
  gave them in another order from one session to the next (record *views*).
- The abstract is cut from the routed block's own shapes: every wire and via
  is obstructed, grown by the largest spacing rule that binds a shape of
  its width, each signal pin has an opening that reaches past its inner
  end, M9 and V9 are open over the supply straps, and the implant layers
  are left out. Its check fails release 1.2's abstract with 458 faults
  (L01) and passed release 1.3's with 193 of 204 pins fully open (L03);
  F18's has all 204 fully open. The block's GDS now draws
  every pin on its metal as well (Y01, record *views*).
- Each mode (`func`, `shift`) has an early and a late model at SS and FF,
  read as the min and max library of one instance. The early models carry
  the earliest clock-to-output, so hold at the top is no longer optimistic
  (at FF `res_valid` is 233.3 ps early against 267.0 ps late), and the
  shift models time `scan_in` and `scan_out`. `make views-excerpt` sets the
  early arcs beside sign-off's hold timing and the late ones beside its
  setup timing: 64 of 64 agree with SO15 (N02), and each model check was
  seen failing on a bad early model (N01).
- The supply is fed as integration will feed it: a Pad grid with a stripe
  every 5.4 um and a V9 array at every crossing with a strap of its net.
  Sign-off measures the drop from those crossings alone (`[power] sources`):
  1.12% on VDD and 1.25% on VSS (U02). Stripes twice as far apart failed at
  2.66% (U01, record *supply-feed*).
- `make trial`, part of `make checks`, places the block from its views in a
  250 x 196 um top, routes a buffer to every pin and a Pad grid to every
  strap, and checks the route, pins, obstructions, straps, the edge bands
  with the block's GDS and the expected arcs in both modes at SS and FF. It
  failed on release 1.2's abstract (I01) and on the first abstract with
  openings (I02), and passes 14 of 14 checks on the released views (I03,
  record *top-trial*).
- Six design-review hazards are planted as `[[fault]]` entries with
  `release = true`, and each fails `bench` (SO11, SO14, SO16). The mutants ran at seeds
  2 and 3 (B04, B05), and the idle-power check catches mutant 106's fault,
  a lane clock gate held open (B03, record *bench*).
- The idle-power report names its activity windows and splits idle power by
  unit into gated, ungated and logic, and the layout picture is drawn by
  unit.

### What is open

Nothing fails in SO21 or SO22, and these weaknesses remain:

- Setup closes at +4.4 ps only through `eco_skew`, which clocks 35 groups of
  registers later by 100 buffers, most of them along lane 1's accumulator.
  Lane 1 is placed in a long strip through the channel between the bank
  macros (see the picture), which makes its paths long, and the ECO's
  repair, which estimates the nets it changes without parasitics, took its
  worst path from -13.9 to -28.4 ps with pin swaps and the reroute (F17,
  record *useful-skew*). Neither cause is mended. The skew stage's estimate
  read +8.5 ps and its route gave back 4.1 ps.
- The clock-pin slew at TT is 58.8 ps on `u_capture.last_addr[0]`, under
  the specification's 60 ps by 1.2 ps (SO21); release 1.3 read 32.2 ps. The
  cause was not traced.
- The clk skew over the registers is 102.8 ps at SS by design of the skew
  stage; the port registers' skew (19.2 ps) and the macros' (17.1 ps) are
  not affected.
- F18 continued F17's build folder from the `eco_skew` stage with the
  committed flow. F19, `make flow-gds` of the release commit from a fresh
  clone on 8 threads, built the same final database, DEF and netlist as F18,
  byte for byte, and every database before them; its GDS differs only in
  1,104 bytes, which fits its date records (record *release-1.4*). Its views,
  sign-off, reports and checks were not run, so no whole `make signoff` of
  the release commit has run from a fresh clone.
- The register block's start-strobe terms (`cap_arm`, `sweep_start` and
  `search_start` counted as armed or busy) cannot be seen at the ports,
  because the APB bridge serves one access per request; a mutant that drops
  one would survive (record *capture-end*).
- The ECO's route takes about as long for a few nets as for many, since the
  router's first iteration walks every window of the die: 1,068 s for 398
  nets in F17's ECO, 1,073 s for the 156 of `eco_skew` and 866 s for the 9
  of `eco_pins`.
- The `drc` check's draw never picks a window that lies mostly over a
  black-box macro. On F18's layout those 34 windows rest on the project's own stand-in (`make drc-own`, W06, record *drc-cover*), not on sign-off. This is a limit of the `signoff`
  command; it cannot stand as a row in `signoff/pending`, because a row must
  name a check under which something fails, and `drc` passes.
- The `rtl` check proves 4,668 of 5,053 registers; the other 385 compare
  points rest on random simulation. The mutant check passes with five
  survivors at the default seed (12, 90, 96, 106, 107), each with a reason
  and none with a test.
- `scan_en` and `test_mode` have no arc in the models, because the shift
  constraints hold them constant; their change between shift and capture
  belongs to the capture cycle, which is not timed.
- The top-level trial judges DRC only in the four edge bands, and a new
  marker only within 0.1 um of the block. It reads a run-time copy of the
  kit's technology LEF whose Pad-to-M9 via rule draws 40 nm cuts, because
  the kit's 32 nm cuts break the flow's deck. Its hold figures come from a
  top without a clock tree and are not a top's.
- The block's drop of 1.25% on VSS with the guide's feed leaves 0.75% of the
  supply (4.7 mV) to the chip's grid down to the Pad crossings (SO21).
- The `eco_vt` and `eco_shift` stages pass their margins to
  `find_timing_paths -slack_max` in seconds, where the command takes the
  library's unit of ps, so they act only on paths below 0 ps and not below
  their intended 6 and 2.5 ps. In F18, `eco_vt` saw -28.4 ps and found no
  cell to swap, and `eco_shift` saw +5.3 ps, so neither result depends on it.
- The SRAM macros have typical views only, timed with a 10% derate, so every
  figure through them is an estimate, and their power is the specification's
  figure.
- The four bank macros differ in read-path setup slack by up to 104.6 ps
  at SS (132.3 ps at the worst bank, F18), though each meets setup.
- `make views-excerpt RUN=f18 SIGNOFF_RUN=so21` stops with "sign-off lists
  no setup slack for apb_paddr[8]": sign-off lists one path an endpoint, and
  in F18 no endpoint's worst setup path starts at that port, so the
  excerpt's fixed list of ports needs another APB input. The excerpt of
  release 1.3 (64 of 64 arcs against SO17) was not repeated; the models
  passed `make handoff`'s own checks and the top-level trial.
- Leakage recovery is not in the flow. `flow/eco_leakage.tcl` stays in the
  tree outside the make rules and CI; it runs at commit 03918bf on a copy of
  F15's `eco_shift` database (runs Z03 to Z06, record *leakage-recovery*),
  and has not run on F18. The threshold plan in the plan's section on
  thresholds is not followed by the flow either.

### Release 1.4

Release 1.4 is the layout of F18 at commit 16a3631 (record
*release-1.4*). F17, `make signoff` of ba10c97 from a fresh clone with an
empty build folder on 8 threads, missed setup by 28.4 ps and failed the
top-level trial (SO19). F18 took F17's build folder on from the `eco_skew`
stage with the flow of the release commit, then `make handoff`, sign-off,
`make reports` and `make checks`. SO20 passed every check but `rebuilt`;
with F18's views committed, SO21 ended in SIGNOFF PASS with 29 checks passed, `rebuilt` 11 of 11 and `goals` 3 of 3, and
SO22 (`--release`) in SIGNOFF PASS with 31 checks passed, `faults` 6 of 6
and `record` 20 of 20 (`runs/excerpts/so21_verdict.txt` and
`so22_verdict.txt`). SO21 wrote the same figures to `runs/signoff.csv` as
SO20. The commits after 16a3631 add records and documents only.

### Release 1.3

Release 1.3 is commit 1f0cce5: `make signoff` from a fresh clone with an
empty build folder on 8 threads (F16, SO17), then `signoff run
signoff/cde.toml --release` on the same build and commit (SO18). SO17 ended
in SIGNOFF PASS with 29 checks passed, `rebuilt` 11 of 11 and `goals` 3 of
3; SO18 ended in SIGNOFF PASS with 31 checks passed, `faults` 6 of 6 and
`record` 20 of 20 (record *release-1.3*,
`runs/excerpts/so17_verdict.txt` and `so18_verdict.txt`). `--record` wrote
the same 18 figures to `runs/signoff.csv` as SO15, so the file did not
change. The commits from 1f0cce5 to 4740875 add records, documents and
figures, and change no input of the flow, of the views or of the design.

### Release 1.2

Release 1.2 is commit 22745bc's design: `make signoff` from a fresh clone
with an empty build folder on 8 threads (F15, SO15), then `signoff run
signoff/cde.toml --release` on the same build (SO16) on commit 3d82a92,
which adds SO15's figures in `runs/signoff.csv` and records. SO15 ended in
SIGNOFF PASS with 29 checks passed, `rebuilt` 5 of 5 and `goals` 3 of 3;
SO16 ended in SIGNOFF PASS with 31 checks passed, `faults` 6 of 6 and
`record` 20 of 20 (record *release-1.2*, `runs/excerpts/so15_verdict.txt` and
`so16_verdict.txt`). The commits after 3d82a92 add records, documents and
the picture, and change no input of the flow or of the design.

### Release 1.1

Release 1.1 is commit 97af36f's design: `make signoff` from a fresh clone
(F14, SO13), then, with the SDC views written again by commit 5a2f68c's
sorted writer on the same build, `signoff run signoff/cde.toml --release`
(SO14) on commit 3307351, which adds that writer, the two SDC views and
SO13's figures in `runs/signoff.csv`. SO13 passed 28 checks and failed
`rebuilt` alone, on the order of the derate lines; SO14 ended in SIGNOFF
PASS with 31 checks passed, `rebuilt` 5 of 5, `faults` 6 of 6 and `record`
20 of 20 (record *release-1.1*, `runs/excerpts/so13_verdict.txt` and
`so14_verdict.txt`). No `make signoff` of 5a2f68c or later had run from a
fresh clone then; F15 of release 1.2 is one. The commits after 3307351 add records, documents and the
picture, and change no input of the flow or of the design.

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
| `make checks` | scan shift through every chain, four-state reset simulation, idle power and the top-level trial |
| `make handoff` | GDS, abstract LEF, eight Liberty models (both modes, SS and FF, early and late), netlists, SPEFs and SDCs in `build/handoff`, each LEF, Liberty and SDC checked as it is written |
| `make handoff-check` | the same checks on the views in `build/handoff` as they stand |
| `make views` | copies the abstract LEF, the eight Liberty models and both SDCs from `build/handoff` into `views/`, which sign-off holds to the ones just built |
| `make views-excerpt RUN=name SIGNOFF_RUN=name` | the late Liberty arcs of a few ports and both clocks beside the sign-off setup timing of the same paths, and the early arcs beside its hold timing, in both modes, in `runs/excerpts/` |
| `make trial` | the top-level integration trial: places the block from `build/handoff` in a larger die with a buffer at every port and a Pad grid on its straps, routes it, checks router violations, pins, obstructions and straps, the edge bands with the block's GDS, and the expected arcs at SS and FF in both modes (part of `make checks`) |
| `make signoff` | all of the above from a clean build folder, and the whole sign-off run, which records its figures in `runs/signoff.csv`; `CTS_STAGE=cts` selects F07's clock tree and `ECO_STAGE=eco` the ECO that routes the whole block again |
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
| `tests/cases/` | test cases written by the model, and the top-level trial's netlist, scripts and expected arcs (`top_trial/`) |
| `constraints/` | one SDC per mode (`func`, `shift`) |
| `views/` | the abstract LEF, the early and late Liberty models of both modes at SS and FF and the SDCs of both modes, as handed to chip integration |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `signoff/` | sign-off configuration, the locked limits and open items |
| `runs/` | run table, run records and the layout picture |
