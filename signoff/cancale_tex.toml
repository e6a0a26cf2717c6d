# The chip grid feeds the top's M9 straps through flip-chip bumps, each rail's
# bumps 50 um apart with VDD and VSS on alternate sites and a 16 um pad over
# the straps. The feed points are three on each strap under each pad,
# generated from the placed design's straps into the second file.
include = ["signoff/cancale_tex.limits.toml", "signoff/cancale_tex.power.toml"]
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/top/shift.sdc"]

# views of the routed tile after its ECO, one session a corner
[[macro]]
name = "cancale_tile"
lef = "build/tile/results/asap7/cancale_tile/eco/cancale_tile.lef"
gds = "build/tile/results/asap7/cancale_tile/eco/6_final.gds"
lib = { slow = "build/tile/results/asap7/cancale_tile/eco/cancale_tile_slow.lib", typical = "build/tile/results/asap7/cancale_tile/eco/cancale_tile_typical.lib", fast = "build/tile/results/asap7/cancale_tile/eco/cancale_tile_fast.lib" }

# the shipped model has one port and ORs its writes
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

# span bits that the span format ignores (doc/interface.rst, Span request)
[[allow]]
what = "unread_input"
names = ["span_data[0]", "span_data[32]", "span_data[51]", "span_data[52]", "span_data[53]", "span_data[54]", "span_data[55]", "span_data[56]", "span_data[57]", "span_data[58]", "span_data[59]", "span_data[60]", "span_data[61]", "span_data[62]", "span_data[63]", "span_data[64]", "span_data[65]", "span_data[66]", "span_data[67]", "span_data[68]", "span_data[69]", "span_data[70]", "span_data[71]", "span_data[72]", "span_data[73]", "span_data[74]", "span_data[75]", "span_data[76]", "span_data[77]", "span_data[78]", "span_data[79]", "span_data[80]", "span_data[81]", "span_data[82]", "span_data[83]", "span_data[84]", "span_data[85]", "span_data[86]", "span_data[87]", "span_data[88]", "span_data[89]", "span_data[90]", "span_data[91]", "span_data[92]", "span_data[93]", "span_data[94]", "span_data[95]"]
reason = "x and length count pixels and must be even, so their bit 0 is taken as 0, and bits 95 to 51 of a span are reserved and ignored"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset asserts at its pin and is released by a reset synchroniser in each clock domain"

# scan chain inputs in functional mode
[[crossing]]
scheme = "static"
from = ["scan_in*"]
modes = ["func"]
reason = "the chains take no data while scan_en is held at 0"

# commit handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_register_file.commit_toggle"]
reason = "commit request toggle from pclk into a two-flop synchroniser on clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_commit_core.commit_ack_toggle", "u_commit_core.core_defaults", "u_pixel_collector.group_error"]
reason = "acknowledge toggle and the status levels from clk into a two-flop synchroniser on pclk"

[[crossing]]
scheme = "qualified"
from = ["u_register_file.gen_surface[*].u_format.q", "u_register_file.gen_surface[*].u_base0_low.q", "u_register_file.gen_surface[*].u_base0_high.q", "u_register_file.gen_surface[*].u_base1_low.q", "u_register_file.gen_surface[*].u_base1_high.q", "u_register_file.gen_surface[*].u_pitch.q", "u_register_file.gen_coef[*].u_coef.q", "u_register_file.gen_offset[*].u_in_offset.q", "u_register_file.gen_offset[*].u_out_offset.q"]
reason = "the shadow set is held stable from the commit request to its acknowledge, and the active set loads it only on the synchronised request toggle"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan, and the top's own chains are stitched onto scan_in[18:16] and scan_out[18:16] after global placement"

[files]
synth = "build/top/results/asap7/cancale_tex/base/1_2_yosys.v"
odb = "build/top/results/asap7/cancale_tex/eco_hold_vt/6_final.odb"
gds = "build/top/results/asap7/cancale_tex/eco_hold_vt/6_final.gds"
