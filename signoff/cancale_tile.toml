include = "signoff/cancale_tile.limits.toml"
design = "designs/cancale_tile.json"

[[mode]]
name = "func"
sdc = ["constraints/tile/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tile/shift.sdc"]

# The spine takes 60% of the period outside every registered tile port. The
# tile's clock, test and scan pins carry the same figure. A registered input
# holds for 20 ps after the mean clock arrival, the fastest clock to output of
# a spine register that the top clocks at the tile's insertion delay.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.020, 0.563]
output_ns = [0.0, 0.563]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# every port at half the shift period, registered inputs held as in func
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.020, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# the shipped model has one port and ORs its writes
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[files]
synth = "build/tile/results/asap7/cancale_tile/base/1_2_yosys.v"
odb = "build/tile/results/asap7/cancale_tile/eco/6_final.odb"
gds = "build/tile/results/asap7/cancale_tile/eco/6_final.gds"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan and are stitched after global placement"

# routing above M6 in the flow's settings must stop the floorplan check
[[fault]]
name = "routing_above_m6"
build = "sed -i 's/^export MAX_ROUTING_LAYER = M6$/export MAX_ROUTING_LAYER = M7/' flow/tile/config.mk"
command = "make check-floorplan"
says = "routing layers M2 to M7"
needs = ["build/tile/results/asap7/cancale_tile/base/1_synth.odb", "build/tile/results/asap7/cancale_tile/base/2_floorplan.odb", "build/tile/results/asap7/cancale_tile/base/3_place.odb"]
