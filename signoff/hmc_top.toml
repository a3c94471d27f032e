include = "signoff/hmc_top.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/hmc_top.v"
odb = "build/backend/route.odb"
gds = "build/backend/hmc_top.gds"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# every pin in the shift mode, on scan_clk
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

# the clock, reset and test pins in the func mode
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.macro_pin]]
name = [
    "u_cap_*.u_macro/addr0*", "u_cap_*.u_macro/addr1*", "u_cap_*.u_macro/wmask0*",
    "u_bank*.u_macro/addr0*", "u_bank*.u_macro/addr1*", "u_bank*.u_macro/wmask0*",
]
reason = "The SRAM Liberty limits the address and mask inputs to a 0.04 ns transition, which no sky130_fd_sc_hd cell can drive. Its tables end at 0.04 ns and are flat, so these pins are held to the SDC's max transition of 0.75 ns."

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Flops are replaced by scan flops at the floorplan and stitched into chains in layout, so the synthesized netlist has neither."

# feed points at both ends of the met5 straps, on the west and east core edges
[power]
sources.VPWR = [
    ["met5", 5.06, 1755.44],
    ["met5", 2380.96, 1755.44],
    ["met5", 5.06, 1715.44],
    ["met5", 2380.96, 1715.44],
    ["met5", 5.06, 1675.44],
    ["met5", 2380.96, 1675.44],
    ["met5", 5.06, 1635.44],
    ["met5", 2380.96, 1635.44],
    ["met5", 5.06, 1595.44],
    ["met5", 2380.96, 1595.44],
    ["met5", 5.06, 1555.44],
    ["met5", 2380.96, 1555.44],
    ["met5", 5.06, 1515.44],
    ["met5", 2380.96, 1515.44],
    ["met5", 5.06, 1475.44],
    ["met5", 2380.96, 1475.44],
    ["met5", 5.06, 1435.44],
    ["met5", 2380.96, 1435.44],
    ["met5", 5.06, 1395.44],
    ["met5", 2380.96, 1395.44],
    ["met5", 5.06, 1355.44],
    ["met5", 2380.96, 1355.44],
    ["met5", 5.06, 1315.44],
    ["met5", 2380.96, 1315.44],
    ["met5", 5.06, 1275.44],
    ["met5", 2380.96, 1275.44],
    ["met5", 5.06, 1235.44],
    ["met5", 2380.96, 1235.44],
    ["met5", 5.06, 1195.44],
    ["met5", 2380.96, 1195.44],
    ["met5", 5.06, 1155.44],
    ["met5", 2380.96, 1155.44],
    ["met5", 5.06, 1115.44],
    ["met5", 2380.96, 1115.44],
    ["met5", 5.06, 1075.44],
    ["met5", 2380.96, 1075.44],
    ["met5", 5.06, 1035.44],
    ["met5", 2380.96, 1035.44],
    ["met5", 5.06, 995.44],
    ["met5", 2380.96, 995.44],
    ["met5", 5.06, 955.44],
    ["met5", 2380.96, 955.44],
    ["met5", 5.06, 915.44],
    ["met5", 2380.96, 915.44],
    ["met5", 5.06, 875.44],
    ["met5", 2380.96, 875.44],
    ["met5", 5.06, 835.44],
    ["met5", 2380.96, 835.44],
    ["met5", 5.06, 795.44],
    ["met5", 2380.96, 795.44],
    ["met5", 5.06, 755.44],
    ["met5", 2380.96, 755.44],
    ["met5", 5.06, 715.44],
    ["met5", 2380.96, 715.44],
    ["met5", 5.06, 675.44],
    ["met5", 2380.96, 675.44],
    ["met5", 5.06, 635.44],
    ["met5", 2380.96, 635.44],
    ["met5", 5.06, 595.44],
    ["met5", 2380.96, 595.44],
    ["met5", 5.06, 555.44],
    ["met5", 2380.96, 555.44],
    ["met5", 5.06, 515.44],
    ["met5", 2380.96, 515.44],
    ["met5", 5.06, 475.44],
    ["met5", 2380.96, 475.44],
    ["met5", 5.06, 435.44],
    ["met5", 2380.96, 435.44],
    ["met5", 5.06, 395.44],
    ["met5", 2380.96, 395.44],
    ["met5", 5.06, 355.44],
    ["met5", 2380.96, 355.44],
    ["met5", 5.06, 315.44],
    ["met5", 2380.96, 315.44],
    ["met5", 5.06, 275.44],
    ["met5", 2380.96, 275.44],
    ["met5", 5.06, 235.44],
    ["met5", 2380.96, 235.44],
    ["met5", 5.06, 195.44],
    ["met5", 2380.96, 195.44],
    ["met5", 5.06, 155.44],
    ["met5", 2380.96, 155.44],
    ["met5", 5.06, 115.44],
    ["met5", 2380.96, 115.44],
    ["met5", 5.06, 75.44],
    ["met5", 2380.96, 75.44],
    ["met5", 5.06, 35.44],
    ["met5", 2380.96, 35.44],
]
sources.VGND = [
    ["met5", 5.06, 1775.44],
    ["met5", 2380.96, 1775.44],
    ["met5", 5.06, 1735.44],
    ["met5", 2380.96, 1735.44],
    ["met5", 5.06, 1695.44],
    ["met5", 2380.96, 1695.44],
    ["met5", 5.06, 1655.44],
    ["met5", 2380.96, 1655.44],
    ["met5", 5.06, 1615.44],
    ["met5", 2380.96, 1615.44],
    ["met5", 5.06, 1575.44],
    ["met5", 2380.96, 1575.44],
    ["met5", 5.06, 1535.44],
    ["met5", 2380.96, 1535.44],
    ["met5", 5.06, 1495.44],
    ["met5", 2380.96, 1495.44],
    ["met5", 5.06, 1455.44],
    ["met5", 2380.96, 1455.44],
    ["met5", 5.06, 1415.44],
    ["met5", 2380.96, 1415.44],
    ["met5", 5.06, 1375.44],
    ["met5", 2380.96, 1375.44],
    ["met5", 5.06, 1335.44],
    ["met5", 2380.96, 1335.44],
    ["met5", 5.06, 1295.44],
    ["met5", 2380.96, 1295.44],
    ["met5", 5.06, 1255.44],
    ["met5", 2380.96, 1255.44],
    ["met5", 5.06, 1215.44],
    ["met5", 2380.96, 1215.44],
    ["met5", 5.06, 1175.44],
    ["met5", 2380.96, 1175.44],
    ["met5", 5.06, 1135.44],
    ["met5", 2380.96, 1135.44],
    ["met5", 5.06, 1095.44],
    ["met5", 2380.96, 1095.44],
    ["met5", 5.06, 1055.44],
    ["met5", 2380.96, 1055.44],
    ["met5", 5.06, 1015.44],
    ["met5", 2380.96, 1015.44],
    ["met5", 5.06, 975.44],
    ["met5", 2380.96, 975.44],
    ["met5", 5.06, 935.44],
    ["met5", 2380.96, 935.44],
    ["met5", 5.06, 895.44],
    ["met5", 2380.96, 895.44],
    ["met5", 5.06, 855.44],
    ["met5", 2380.96, 855.44],
    ["met5", 5.06, 815.44],
    ["met5", 2380.96, 815.44],
    ["met5", 5.06, 775.44],
    ["met5", 2380.96, 775.44],
    ["met5", 5.06, 735.44],
    ["met5", 2380.96, 735.44],
    ["met5", 5.06, 695.44],
    ["met5", 2380.96, 695.44],
    ["met5", 5.06, 655.44],
    ["met5", 2380.96, 655.44],
    ["met5", 5.06, 615.44],
    ["met5", 2380.96, 615.44],
    ["met5", 5.06, 575.44],
    ["met5", 2380.96, 575.44],
    ["met5", 5.06, 535.44],
    ["met5", 2380.96, 535.44],
    ["met5", 5.06, 495.44],
    ["met5", 2380.96, 495.44],
    ["met5", 5.06, 455.44],
    ["met5", 2380.96, 455.44],
    ["met5", 5.06, 415.44],
    ["met5", 2380.96, 415.44],
    ["met5", 5.06, 375.44],
    ["met5", 2380.96, 375.44],
    ["met5", 5.06, 335.44],
    ["met5", 2380.96, 335.44],
    ["met5", 5.06, 295.44],
    ["met5", 2380.96, 295.44],
    ["met5", 5.06, 255.44],
    ["met5", 2380.96, 255.44],
    ["met5", 5.06, 215.44],
    ["met5", 2380.96, 215.44],
    ["met5", 5.06, 175.44],
    ["met5", 2380.96, 175.44],
    ["met5", 5.06, 135.44],
    ["met5", 2380.96, 135.44],
    ["met5", 5.06, 95.44],
    ["met5", 2380.96, 95.44],
    ["met5", 5.06, 55.44],
    ["met5", 2380.96, 55.44],
    ["met5", 5.06, 15.44],
    ["met5", 2380.96, 15.44],
]
