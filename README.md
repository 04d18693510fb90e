# Willet-CDE

Willet-CDE is the chromatic-dispersion estimator of a metro coherent receiver
DSP. It captures a block of up to 2,048 complex samples from the front end,
correlates it at 32 spacings so that firmware can center the search, and then
runs up to eight rounds of ten trial FIR filters. Each lane scores one
dispersion hypothesis by peak over mean output power, and each round centers
the next on the lowest score at half the step. The winning hypothesis leaves
on a valid/ready port with an interrupt. Firmware drives it over APB3.

The block `cde` is hardened flat on ASAP7 at 1.125 GHz with six SRAM macros.
It is not signed off. The full-size design is placed at timing on its
designed floorplan and has had a first clock tree and detailed route; the
ECO, GDS and the whole sign-off run are the next work.
`signoff/pending` lists what is open.

![Placed cde](runs/placed.png)

## Targets

Figures at SS (0.63 V, 100 C) with 5% OCV and the specification's clock
uncertainty. Before clock tree synthesis the clocks are ideal.

| target | specification | measured | run | commit | state |
|---|---|---|---|---|---|
| core clock at SS | 888.9 ps, WNS >= 0 | 0.0 ps placed (ideal clocks); -9.6 ps after the first detailed route | P04, R01 | d8e4816, 5be5358 | open: ECO not working yet |
| cells | about 52,000 | 47,331 synthesized, 49,238 placed (LANES 10) | P04 | d8e4816 | 5% under the plan; nothing padded |
| outline | 3:2 at 54% starting utilization | core 161.6 x 107.7 um, 53.8% at floorplan, 57.3% placed | P04 | d8e4816 | met, not frozen |
| SLVT share | at most 35% of cells | 17.1% | P04 | d8e4816 | met |
| round overhead | under 320 cycles | 291 cycles | B01 | 23f0aa0 | met |
| read address to accumulator | at most 8 cycles, equal across lanes | 3 in every lane | P04 | d8e4816 | met |
| last tap to score registers | at most 6 cycles | 2 in every lane | P04 | d8e4816 | met |
| stage use | at least 60% of the period | 93.9% to 97.0%, all within the period | P04 | d8e4816 | met at placement |
| lane-control fanout | at most 24 sinks | 22 at most | P04 | d8e4816 | met; two clones 0.2 um outside their lane |
| testbench | every run passes | 11 of 11; mutants 29/30 and 16/20; lines 99.2%, branches 97.9% | B01 | 23f0aa0 (mutants again in CI at d8e4816) | met |
| static IR drop | 2% per rail | not measured | | | open |
| idle power | at most 15% of full load | not measured | | | open |
| hold at FF | no violation | -18.5 ps after the first detailed route | R01 | 5be5358 | open |
| routing | no violation | 0 router violations, 0 antenna violations on M2 to M7 | R01 | 5be5358 | met at first route; no DRC or LVS yet |

## Using the repository

You need the installed EDA tools of this machine: `signoff` (the project's
sign-off command, required), Yosys with `read_slang`, OpenROAD, Verilator,
Icarus Verilog and KLayout, with the ASAP7 platform in `$FLOW_HOME`.

The test command, which `.ci/run` calls, is:

    make ci

It regenerates the reference model's cases, runs
`signoff run signoff/cde.toml --only lock,design,bench,mutants`, takes the
flow through detailed placement with its floorplan check, and runs
`signoff run signoff/cde.toml --early` on the placed database.

Other targets:

| target | what it does |
|---|---|
| `make model` | writes the test cases in `tests/cases/` and checks the model |
| `make sim` | builds the testbench with Verilator and runs every run |
| `make flow-report` | synthesis through detailed placement, reports and the floorplan check |
| `make reports` | stage balance, latency and lane-control fanout of the placed design |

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
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `signoff/` | sign-off configuration, the locked limits and open items |
| `runs/` | run table, run records and the layout picture |
