# Willet-CDE

Willet-CDE is the chromatic-dispersion estimator of a metro coherent receiver
DSP. It captures a block of up to 2,048 complex samples from the front end,
correlates it at 32 spacings so that firmware can center the search, and then
runs up to eight rounds of ten trial FIR filters. Each lane scores one
dispersion hypothesis by peak over mean output power, and each round centers
the next on the lowest score at half the step. The winning hypothesis leaves
on a valid/ready port with an interrupt. Firmware drives it over APB3.

The block `cde` is hardened flat on ASAP7 at 1.125 GHz with six SRAM macros.
It is not signed off. The full-size design runs through the whole flow to
GDS, and the whole sign-off run (SO1) on it passes 23 checks and fails
five: setup at SS misses by 3.9 ps on five lane multiply-accumulate
endpoints, one flop's clock pin has 86.9 ps of slew against 60, the power
grid breaks two metal rules at 49 and 13 places, static IR drop is 4.2% on
VDD and 3.6% on VSS against 2%, and 86 delay-tap registers differ from the
RTL in the `rtl` check's random runs, though the bench passes on both
netlists. `signoff/pending` lists each with its cause.

RTL freeze is declared at commit f584d9a. From then on an RTL change needs a
reason from a report, a review or a failing test, named in its commit, and CI
runs the coverage check as well as the mutants.

![Routed cde](runs/routed.png)

## Targets

Figures at SS (0.63 V, 100 C) with 5% OCV and the specification's clock
uncertainty, from the final database of run F01 (flow) and sign-off run SO1,
at the frozen RTL of commit f584d9a and the flow of commit 8d66287.

| target | specification | measured | run | state |
|---|---|---|---|---|
| core clock at SS | 888.9 ps, setup slack >= 0 | -3.9 ps, 5 of 10,007 endpoints (lane MAC) | SO1 | open |
| hold at FF, both modes | no violation | +4.2 ps func and shift | SO1 | met |
| shift mode at 200 MHz | setup and hold met | met at SS and FF | SO1 | met |
| cells | about 52,000 | 47,223 synthesized, 53,557 routed (with taps, the clock tree, the scan enable tree and repair buffers) | F01 | met; nothing padded |
| outline | 3:2 at 54% starting utilization | core 161.190 x 107.460 um, die 163.350 x 109.620 um (17,906.4 um2); 54.0% at floorplan, 60.4% routed | F01 | met, frozen in the plan |
| SLVT share | at most 35% of cells | 16.7% | F01 (`make reports`) | met |
| idle power | at most 15% of full load | 11.3% (2.289 of 20.256 mW standard-cell power) | F01 (`make checks`) | met |
| static IR drop | 2% per rail | 4.20% VDD, 3.61% VSS | SO1 | open |
| round overhead | under 320 cycles | 291 cycles | SO1 (bench) | met |
| read address to accumulator | at most 8 cycles, equal across lanes | 3 in every lane | F01 (`make reports`) | met |
| last tap to score registers | at most 6 cycles | 2 in every lane | F01 (`make reports`) | met |
| stage use | at least 60% of the period | every stage over 60%; lane 0's MAC stage 3.2 ps over the period | F01 (`make reports`) | open with setup |
| lane-control fanout | at most 24 sinks | 23 at most | F01 (`make reports`) | met; lane 6's enable clone lies 0.3 um outside its lane's box |
| clock insertion and skew | reported (no target) | clk at SS 271 to 397 ps, skew 126 ps over 4,715 pins, 9.7 ps over the port registers; pclk skew 4.9 ps | F01 (`make reports`) | reported |
| clocks | clock-pin slew at TT at most 60 ps | 86.9 ps at one flop (`dtap_waddr[4]`), all others met | SO1 | open |
| DRC | no error class beyond a stock block's | M6.W.2 (49) and V7.M7.EN.1 (13) on the power grid's via stacks | SO1 | open |
| LVS, routing, antenna, grid | clean | clean (the kit states no antenna rules) | SO1 | met |
| netlist against RTL | equal | final equal to synthesized (`equiv`); 86 delay-tap registers differ from the RTL (`rtl`) | SO1 | open |
| testbench | every run passes, 90% coverage | 11 of 11 on RTL and netlists; lines 99.2%, branches 97.9%; mutants 29/30 and 16/20 | SO1, B02 | met |
| scan | every chain shifts | 16 chains of 4,799 flops, longest 337 | F01 (`make checks`) | met |
| four-state reset | no unknown control output after reset | none in 2,091 samples | F01 (`make checks`) | met |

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

`make signoff` rebuilds everything from a clean build folder to GDS, runs the
whole `signoff run signoff/cde.toml`, then `make reports`, `make checks` and
`make handoff`. Only SIGNOFF PASS from the `signoff` command is sign-off.

Other targets:

| target | what it does |
|---|---|
| `make model` | writes the test cases in `tests/cases/` and checks the model |
| `make sim` | builds the testbench with Verilator and runs every run |
| `make flow-report` | synthesis through detailed placement, reports and the floorplan check |
| `make flow-gds` | the whole flow to the final database, views and GDS |
| `make reports` | stage balance and latency, fanout and clone placement, SLVT share, outline, utilization and pin sides, and clock insertion and skew at SS and FF, on the final database |
| `make checks` | scan shift through every chain, four-state reset simulation and idle power |
| `make handoff` | GDS, abstract LEF, Liberty at SS and FF, netlists, SPEFs and SDCs in `build/handoff` |
| `make signoff` | all of the above from a clean build folder, and the whole sign-off run |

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
