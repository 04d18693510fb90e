include = "signoff/cde.limits.toml"
design = "design.json"

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_32x46"
model = ["sim/fakeram_32x46.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Supply feed of the integration guide
# The top level joins each M9 strap by V9 to Pad stripes 5.4 um apart, VSS at
# y = 2.7 + 10.8 k and VDD at y = 8.1 + 10.8 k um, so the drop is measured from those
# crossings alone and not over the straps' whole length.
[power]
sources.VDD = [
  ["M9", 6.68, 8.1], ["M9", 6.68, 18.9], ["M9", 6.68, 29.7], ["M9", 6.68, 40.5], ["M9", 6.68, 51.3], ["M9", 6.68, 62.1], ["M9", 6.68, 72.9], ["M9", 6.68, 83.7], ["M9", 6.68, 94.5], ["M9", 6.68, 105.3],
  ["M9", 28.28, 8.1], ["M9", 28.28, 18.9], ["M9", 28.28, 29.7], ["M9", 28.28, 40.5], ["M9", 28.28, 51.3], ["M9", 28.28, 62.1], ["M9", 28.28, 72.9], ["M9", 28.28, 83.7], ["M9", 28.28, 94.5], ["M9", 28.28, 105.3],
  ["M9", 49.88, 8.1], ["M9", 49.88, 18.9], ["M9", 49.88, 29.7], ["M9", 49.88, 40.5], ["M9", 49.88, 51.3], ["M9", 49.88, 62.1], ["M9", 49.88, 72.9], ["M9", 49.88, 83.7], ["M9", 49.88, 94.5], ["M9", 49.88, 105.3],
  ["M9", 71.48, 8.1], ["M9", 71.48, 18.9], ["M9", 71.48, 29.7], ["M9", 71.48, 40.5], ["M9", 71.48, 51.3], ["M9", 71.48, 62.1], ["M9", 71.48, 72.9], ["M9", 71.48, 83.7], ["M9", 71.48, 94.5], ["M9", 71.48, 105.3],
  ["M9", 93.08, 8.1], ["M9", 93.08, 18.9], ["M9", 93.08, 29.7], ["M9", 93.08, 40.5], ["M9", 93.08, 51.3], ["M9", 93.08, 62.1], ["M9", 93.08, 72.9], ["M9", 93.08, 83.7], ["M9", 93.08, 94.5], ["M9", 93.08, 105.3],
  ["M9", 114.68, 8.1], ["M9", 114.68, 18.9], ["M9", 114.68, 29.7], ["M9", 114.68, 40.5], ["M9", 114.68, 51.3], ["M9", 114.68, 62.1], ["M9", 114.68, 72.9], ["M9", 114.68, 83.7], ["M9", 114.68, 94.5], ["M9", 114.68, 105.3],
  ["M9", 136.28, 8.1], ["M9", 136.28, 18.9], ["M9", 136.28, 29.7], ["M9", 136.28, 40.5], ["M9", 136.28, 51.3], ["M9", 136.28, 62.1], ["M9", 136.28, 72.9], ["M9", 136.28, 83.7], ["M9", 136.28, 94.5], ["M9", 136.28, 105.3],
  ["M9", 157.88, 8.1], ["M9", 157.88, 18.9], ["M9", 157.88, 29.7], ["M9", 157.88, 40.5], ["M9", 157.88, 51.3], ["M9", 157.88, 62.1], ["M9", 157.88, 72.9], ["M9", 157.88, 83.7], ["M9", 157.88, 94.5], ["M9", 157.88, 105.3],
]
sources.VSS = [
  ["M9", 3.48, 2.7], ["M9", 3.48, 13.5], ["M9", 3.48, 24.3], ["M9", 3.48, 35.1], ["M9", 3.48, 45.9], ["M9", 3.48, 56.7], ["M9", 3.48, 67.5], ["M9", 3.48, 78.3], ["M9", 3.48, 89.1], ["M9", 3.48, 99.9],
  ["M9", 25.08, 2.7], ["M9", 25.08, 13.5], ["M9", 25.08, 24.3], ["M9", 25.08, 35.1], ["M9", 25.08, 45.9], ["M9", 25.08, 56.7], ["M9", 25.08, 67.5], ["M9", 25.08, 78.3], ["M9", 25.08, 89.1], ["M9", 25.08, 99.9],
  ["M9", 46.68, 2.7], ["M9", 46.68, 13.5], ["M9", 46.68, 24.3], ["M9", 46.68, 35.1], ["M9", 46.68, 45.9], ["M9", 46.68, 56.7], ["M9", 46.68, 67.5], ["M9", 46.68, 78.3], ["M9", 46.68, 89.1], ["M9", 46.68, 99.9],
  ["M9", 68.28, 2.7], ["M9", 68.28, 13.5], ["M9", 68.28, 24.3], ["M9", 68.28, 35.1], ["M9", 68.28, 45.9], ["M9", 68.28, 56.7], ["M9", 68.28, 67.5], ["M9", 68.28, 78.3], ["M9", 68.28, 89.1], ["M9", 68.28, 99.9],
  ["M9", 89.88, 2.7], ["M9", 89.88, 13.5], ["M9", 89.88, 24.3], ["M9", 89.88, 35.1], ["M9", 89.88, 45.9], ["M9", 89.88, 56.7], ["M9", 89.88, 67.5], ["M9", 89.88, 78.3], ["M9", 89.88, 89.1], ["M9", 89.88, 99.9],
  ["M9", 111.48, 2.7], ["M9", 111.48, 13.5], ["M9", 111.48, 24.3], ["M9", 111.48, 35.1], ["M9", 111.48, 45.9], ["M9", 111.48, 56.7], ["M9", 111.48, 67.5], ["M9", 111.48, 78.3], ["M9", 111.48, 89.1], ["M9", 111.48, 99.9],
  ["M9", 133.08, 2.7], ["M9", 133.08, 13.5], ["M9", 133.08, 24.3], ["M9", 133.08, 35.1], ["M9", 133.08, 45.9], ["M9", 133.08, 56.7], ["M9", 133.08, 67.5], ["M9", 133.08, 78.3], ["M9", 133.08, 89.1], ["M9", 133.08, 99.9],
  ["M9", 154.68, 2.7], ["M9", 154.68, 13.5], ["M9", 154.68, 24.3], ["M9", 154.68, 35.1], ["M9", 154.68, 45.9], ["M9", 154.68, 56.7], ["M9", 154.68, 67.5], ["M9", 154.68, 78.3], ["M9", 154.68, 89.1], ["M9", 154.68, 99.9],
]

# Committed hand-off views, held to the ones that make handoff has just built
[[rebuilt]]
committed = "views/cde.lef"
built = "build/handoff/cde.lef"

[[rebuilt]]
committed = "views/cde_func_SS_late.lib"
built = "build/handoff/cde_func_SS_late.lib"

[[rebuilt]]
committed = "views/cde_func_SS_early.lib"
built = "build/handoff/cde_func_SS_early.lib"

[[rebuilt]]
committed = "views/cde_func_FF_late.lib"
built = "build/handoff/cde_func_FF_late.lib"

[[rebuilt]]
committed = "views/cde_func_FF_early.lib"
built = "build/handoff/cde_func_FF_early.lib"

[[rebuilt]]
committed = "views/cde_shift_SS_late.lib"
built = "build/handoff/cde_shift_SS_late.lib"

[[rebuilt]]
committed = "views/cde_shift_SS_early.lib"
built = "build/handoff/cde_shift_SS_early.lib"

[[rebuilt]]
committed = "views/cde_shift_FF_late.lib"
built = "build/handoff/cde_shift_FF_late.lib"

[[rebuilt]]
committed = "views/cde_shift_FF_early.lib"
built = "build/handoff/cde_shift_FF_early.lib"

[[rebuilt]]
committed = "views/cde_func.sdc"
built = "build/handoff/cde_func.sdc"

[[rebuilt]]
committed = "views/cde_shift.sdc"
built = "build/handoff/cde_shift.sdc"

# Scan chains, stitched after global placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop but the reset synchronizers and the synchronizers' first stages for a scan flop after the floorplan and stitches the chains by location after global placement, so the RTL ties scan_out low and leaves scan_in unread"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.request", "u_apb_reset.stage2"]
reason = "the APB request and the APB domain's reset state enter the clk domain through the two-stage cde_sync synchronizers u_request_sync and u_apb_reset_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.ack", "u_core_reset.stage2", "irq_core"]
reason = "the acknowledge, the core domain's reset state and the registered interrupt enter the pclk domain through the two-stage cde_sync synchronizers u_ack_sync, u_core_reset_sync and u_irq_sync"

[[crossing]]
scheme = "qualified"
from = ["bus_write", "bus_addr", "bus_wdata", "u_regs.new_block"]
reason = "the access (the bridge's hold registers, which drive bus_write, bus_addr and bus_wdata, and the NEW_BLOCK bit decoded from them) is held in pclk from the cycle the request rises until the acknowledge returns, and the clk domain reads it only once the synchronized request has risen"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.read_hold", "u_apb_bridge.error_hold"]
reason = "the read data and error are written in clk before the acknowledge rises and stay until the request falls, and the pclk domain takes them only once the synchronized acknowledge has risen"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through cde_reset_sync, two stages in its own clock"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so that the tester drives the resets to the registers directly and holds them steady while it shifts"

# Inputs that the logic does not read
[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the slave starts an access in the setup phase and holds apb_pready low until it completes, so the access phase that apb_penable marks carries nothing that it needs"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[23]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register of the map has a writable bit 23 or bits 28 to 31, and bits not listed are ignored on writes"

# Design-review hazards, planted again in a copy at a release
[[fault]]
patch = "tests/faults/bank_swap_in_estimate.patch"
fails = "bench"
release = true

[[fault]]
patch = "tests/faults/sram_or_on_write.patch"
fails = "bench"
release = true

[[fault]]
patch = "tests/faults/zero_power_unmarked.patch"
fails = "bench"
release = true

[[fault]]
patch = "tests/faults/read_hold_reset.patch"
fails = "bench"
release = true

[[fault]]
patch = "tests/faults/arm_keeps_waiting.patch"
fails = "bench"
release = true

[[fault]]
patch = "tests/faults/no_signal_word.patch"
fails = "bench"
release = true
