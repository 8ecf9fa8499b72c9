include = ["signoff/bosten_mf.limits.toml", "signoff/bosten_mf.bumps.toml"]
design = "designs/bosten_mf_eco1.json"

[vars]
partition_views = "build/eco1/flow/mf_partition/views"

# The layout is the routed database after its ECO (make eco).
[files]
synth = "build/flow/bosten_mf/results/asap7/bosten_mf/base/1_2_yosys.v"
odb = "build/flow/bosten_mf/results/asap7/bosten_mf/eco/6_final.odb"
gds = "build/eco1/flow/bosten_mf/results/asap7/bosten_mf/eco1/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bosten_mf/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bosten_mf/shift.sdc"]

# The register file carries the requirement's 2.5 mW in the power and IR runs, in place of its Liberty's
# placeholder figures, which a run-time copy without them leaves out (scripts/macro_power_view.py).
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]
lib = { slow = "build/views/fakeregfile_128x64.lib", typical = "build/views/fakeregfile_128x64.lib", fast = "build/views/fakeregfile_128x64.lib" }

# The top is placed and routed on a copy of the partition's abstract without its M6 obstruction, which the
# top's database holds as routing obstructions of its own instead.
[[macro]]
name = "mf_partition"
lef = "build/eco1/flow/bosten_mf/route_views/mf_partition.lef"
gds = "build/eco1/flow/mf_partition/results/asap7/mf_partition/eco1/6_final.gds"
lib = { slow = "$partition_views/mf_partition_slow.lib", typical = "$partition_views/mf_partition_typical.lib", fast = "$partition_views/mf_partition_fast.lib" }
report = "build/signoff/mf_partition_eco1/report.json"

# BUMP SOURCES
[[rebuilt]]
committed = "signoff/bosten_mf.bumps.toml"
built = "build/flow/bosten_mf/bumps.toml"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Each partition synchronizes both resets itself, so the raw resets reach the partitions' pins. The
# partition's own sign-off run checks those synchronizers.
[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
to = ["u_part*"]
modes = ["func"]
reason = "a raw reset into a hardened partition, which synchronizes it in its own mf_reset_sync"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset is synchronized on assertion and release by mf_reset_sync"

# PLANTED FAULTS
# The bench reads the patched copy of the sources, which each fault's build makes again.
[[fault]]
patch = "tests/faults/no_f1_forward.patch"
build = "make eco1-source"
fails = "bench"

[[fault]]
patch = "tests/faults/no_f2_forward.patch"
build = "make eco1-source"
fails = "bench"

[[fault]]
patch = "tests/faults/output_valid_without_clear.patch"
command = "make reset-xcheck"
says = "RESET XCHECK FAIL"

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

[power]
macro_mw.fakeregfile_128x64 = 2.5
