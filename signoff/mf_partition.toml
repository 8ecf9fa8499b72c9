include = "signoff/mf_partition.limits.toml"
design = "designs/mf_partition.json"

[files]
synth = "build/flow/mf_partition/results/asap7/mf_partition/base/1_2_yosys.v"
odb = "build/flow/mf_partition/results/asap7/mf_partition/eco/6_final.odb"
gds = "build/flow/mf_partition/results/asap7/mf_partition/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mf_partition/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mf_partition/shift.sdc"]

# PORT BUDGETS
# The budget after the rebudget from flat-timing-2, one set for all four instances. For each key the first
# entry that matches binds, so the groups come ahead of "*".

# Drivers and loads, both modes
[[timing.port]]
name = "req_*"
driver = "BUFx4f_ASAP7_75t_R"

[[timing.port]]
name = "frame_pos*"
driver = "BUFx4f_ASAP7_75t_R"

[[timing.port]]
name = "frame_long"
driver = "BUFx4f_ASAP7_75t_R"

[[timing.port]]
name = "stream_pos*"
driver = "BUFx4f_ASAP7_75t_R"

[[timing.port]]
name = "fb_*"
driver = "BUFx4f_ASAP7_75t_R"

[[timing.port]]
name = "clk"
driver = "BUFx6f_ASAP7_75t_R"

[[timing.port]]
name = "ring_clk"
driver = "BUFx6f_ASAP7_75t_R"

[[timing.port]]
name = "rsp_*"
load_ff = 34.0

[[timing.port]]
name = "init_done"
load_ff = 32.0

[[timing.port]]
name = "ring_out_*"
load_ff = 30.0

[[timing.port]]
name = "scan_out*"
load_ff = 12.0

# Mode func
[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.0, 0.425]

[[timing.port]]
name = "frame_pos*"
modes = ["func"]
input_ns = [0.045, 0.515]

[[timing.port]]
name = "frame_long"
modes = ["func"]
input_ns = [0.045, 0.515]

[[timing.port]]
name = "stream_pos*"
modes = ["func"]
input_ns = [0.045, 0.515]

[[timing.port]]
name = "fb_*"
modes = ["func"]
input_ns = [-0.007, 0.315]

[[timing.port]]
name = "rsp_*"
modes = ["func"]
output_ns = [0.008, 0.72]

[[timing.port]]
name = "init_done"
modes = ["func"]
output_ns = [0.01, 0.35]

# Scan ports shift only in mode shift. In mode func the clk chains keep the core budget and chain 3, on
# ring_clk, the ring budget, so this entry takes the looser end of each.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.046, 0.675]
output_ns = [0.018, 0.695]

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [-0.01, 1.6]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.018, 1.6]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.05, 0.5]
output_ns = [-0.03, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Mode shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# The register file carries the requirement's 2.5 mW in the power and IR runs, in place of its Liberty's
# placeholder figures, which a run-time copy without them leaves out (scripts/macro_power_view.py).
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]
lib = { slow = "build/views/fakeregfile_128x64.lib", typical = "build/views/fakeregfile_128x64.lib", fast = "build/views/fakeregfile_128x64.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset is synchronized on assertion and release by mf_reset_sync"

[[crossing]]
scheme = "static"
from = ["part_id"]
reason = "a strap that the top ties to a constant for each instance"

# RING CROSSING
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.acknowledge", "u_ring_node.request"]
reason = "the four-phase handshake of a register access, each direction through mf_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.core_error", "u_ring_node.core_read_data"]
to = ["u_ring_node.response_error", "u_ring_node.response_data"]
reason = "held by the core side while its acknowledge is high, and loaded on the ring side only after the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.reg_address", "u_ring_node.reg_write", "u_ring_node.reg_write_data"]
reason = "held by the ring side while its request is high, and used by the core side only after the synchronized request"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["fb_data[31]", "fb_data[30]", "fb_data[10]", "fb_data[9]"]
reason = "bits 31 and 30 of a feedback word are reserved, and bits 10 and 9 name the partition, which the top has already decoded"

# PLANTED FAULTS
# Two mutants of the kept count: the rule before release 1.2, and a compare taken from the register file's
# read data ahead of the forward mux.
[[fault]]
patch = "tests/faults/feedback/no_compare.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/feedback/macro_row.patch"
fails = "bench"

# HAND-OFF VIEWS
[[rebuilt]]
committed = "views/mf_partition.lef"
built = "build/flow/mf_partition/views/mf_partition.lef"

[[rebuilt]]
committed = "views/mf_partition_*.lib"
built = "build/flow/mf_partition/views/mf_partition_*.lib"

[[rebuilt]]
committed = "views/mf_partition_*.boundary"
built = "build/flow/mf_partition/views/mf_partition_*.boundary"

[power]
macro_mw.fakeregfile_128x64 = 2.5
