include = ["signoff/hmc_top.limits.toml", "signoff/hmc_top.common.toml", "signoff/hmc_top_eco.except.toml"]
design = "eco/design.json"

# release 1.3: release 1.2's routed database with the observation interpolator added by ECO
[vars]
backend = "build/eco/backend"

[files]
synth = "build/eco/flow/synth/hmc_top.v"
odb = "$backend/final.odb"
gds = "$backend/hmc_top.gds"

[frozen]
start = "build/backend/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "The ECO copies the fan-in cones of the registers that the interpolator changes or adds, removes the gates that the old cones leave without a load, clocks the added flops from leaves of their own regions, adding a leaf on the same branch where those are full, and stitches them into a scan chain. Its electrical repair sizes some start cells that drive new pins, and those are legalized again. The timing rounds that follow resize and buffer as in release 1.2. Listed are exactly the cells that the ECO removed or moved and the clock sinks that it added, from a comparison of the start and final databases, without the antenna diodes."

# the core reset, func mode
[[crossing]]
scheme = "synchroniser"
modes = ["func"]
from = ["rst_core_n"]
to = ["u_ahb.u_core_reset_sync.stage1*"]
reason = "The AHB slave takes rst_core_n as data through a plain two-flop synchronizer without a reset. An access that the core has acknowledged completes with the response that the core gave, and any other access that the core reset meets gets ERROR."

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n"]
reason = "Asserted asynchronously and released through the clk_core reset synchronizer. It clears no flop of another domain."

# the bridge's response, func mode
[[crossing]]
scheme = "qualified"
from = ["u_ctrl.bridge_error", "u_ctrl.bridge_read_data"]
reason = "Loaded by clk_core with the acknowledge and held until the acknowledge falls, and taken by hclk only after the synchronized acknowledge. rst_core_n clears the acknowledge but not these flops, and their load waits for a flag that the reset sets, so a core reset leaves them as they were."

# what the plan expects of the ECO
[[goal]]
figure = "cells_added"
max = 3000

[[goal]]
figure = "cells_removed"
max = 2000

[[goal]]
figure = "cells_resized"
max = 600

[[goal]]
figure = "cells_moved"
max = 600

[[goal]]
figure = "nets_rerouted"
max = 6000
