include = "signoff/pointer_agc.limits.toml"
design = "design.json"
patience = 4

[vars]
flow_dir = "build/flow"
final = "6_final"

[files]
synth = "$flow_dir/1_synth.v"
odb = "$flow_dir/$final.odb"
gds = "$flow_dir/$final.gds"

# Hand-off views that make views writes and views/ keeps
[[rebuilt]]
committed = "views/pointer_agc.lef"
built = "$flow_dir/views/pointer_agc.lef"

[[rebuilt]]
committed = "views/pointer_agc_*.lib"
built = "$flow_dir/views/pointer_agc_*.lib"

[[rebuilt]]
committed = "views/pointer_agc_*.sdc"
built = "$flow_dir/views/pointer_agc_*.sdc"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/pointer_agc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pointer_agc_shift.sdc"]

# Scan chains are stitched after global placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace every flop before the power grid, and chains are stitched by location after global placement"

# One-line faults of the blocker search and the crest factor, each caught by its own case
[[fault]]
patch = "tests/faults/search_skips_bin0.patch"
fails = "bench:run/test=dwell_n1+first_bin_blocker"

[[fault]]
patch = "tests/faults/crest_needs_overflow.patch"
fails = "bench:run/test=burst+crest_saturation"

[power]
workload = "test=workload"

# Workload power of release 1.2 at the typical corner, against 60.6 mW in release 1.1
[[goal]]
figure = "power_mw"
max = 54.0

# The notch words carry a bin index in units of the sample rate over 4096
[[allow]]
what = "constant_output"
names = ["notch0_word[0]", "notch0_word[1]", "notch0_word[2]", "notch1_word[0]", "notch1_word[1]", "notch1_word[2]", "notch2_word[0]", "notch2_word[1]", "notch2_word[2]", "notch3_word[0]", "notch3_word[1]", "notch3_word[2]"]
reason = "a notch word is the 9-bit bin index shifted left by 3, so its three low bits are 0 by the specification's format"

# Crossings, functional mode
[[crossing]]
scheme = "synchroniser"
from = ["rst_smp_n"]
to = ["u_reg_port.u_smp_ready_sync.sync_stage1_reg"]
modes = ["func"]
reason = "the sample-domain reset reaches the clk_cfg handshake only as data through a two-flop synchronizer, used there as a synchronous clear"

[[crossing]]
scheme = "reset"
from = ["rst_smp_n"]
modes = ["func"]
reason = "asserted asynchronously, released through the clk_smp reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_cfg_n"]
modes = ["func"]
reason = "asserted asynchronously, released through the clk_cfg reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request_reg", "u_reg_port.ack_level_reg", "u_reg_port.armed_reg"]
reason = "four-phase request and acknowledge levels, and the sample side's readiness after its reset, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.hold_addr[*]_reg", "u_reg_port.hold_write_reg", "u_reg_port.hold_wdata[*]_reg"]
reason = "held from the request until the acknowledge, and loaded into clk_smp only after the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.result[*]_reg"]
reason = "read data is loaded in clk_smp before the acknowledge rises and is not loaded again until clk_smp has seen the request fall, also across a clk_smp reset, and clk_cfg captures it only when the synchronized acknowledge rises"
