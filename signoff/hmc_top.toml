include = ["signoff/hmc_top.limits.toml", "signoff/hmc_top.common.toml"]
design = "design.json"

# the back end's folder, which a trial run can name with -D backend=...
[vars]
backend = "build/backend"

[files]
synth = "build/flow/synth/hmc_top.v"
odb = "$backend/final.odb"
gds = "$backend/hmc_top.gds"

# the core reset, func mode
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n"]
reason = "Asserted asynchronously and released through the clk_core reset synchronizer. In hclk it also clears the AHB slave's view of the core reset at once, and the slave's state machine reads that view as data, so a fall inside an hclk setup window can set the state and the bridge request apart. Release 1.3 takes rst_core_n into hclk through a data synchronizer instead."

# the bridge's response, func mode
[[crossing]]
scheme = "qualified"
from = ["u_ctrl.bridge_error", "u_ctrl.bridge_read_data"]
reason = "Held by clk_core while the acknowledge is up, and taken by hclk only after the synchronized acknowledge. rst_core_n clears them and the acknowledge at once, so a fall near the hclk edge that takes them can change them in its setup window. Release 1.3 keeps them through a core reset."
