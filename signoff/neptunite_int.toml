include = "signoff/neptunite_int.limits.toml"
design = "design.json"
patience = 4

# The flow writes these. signoff makes the final netlist and the parasitics
# from the database itself.
[files]
synth = "build/neptunite_int/1_synth.v"
odb = "build/neptunite_int/6_final.odb"
gds = "build/neptunite_int/6_final.gds"

[[macro]]
name = "fakeram7_256x256"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SCAN

# The specification budgets the scan ports in shift mode only (4 ns). In
# functional mode scan_en is held low, so scan_in reaches only deselected SI
# pins and scan_out repeats a chain's last flop that nothing outside samples.
# Their functional paths are still timed, with the budget of the neighbouring
# force and position ports.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after global placement"

# CROSSINGS
# Registers go by their names in the netlist.

[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
reason = "each reset input is sampled only by the first flop of its own domain's reset synchronizer, which is kept out of the scan chains"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_ring.request_reg", "u_config_ring.acknowledge_reg"]
reason = "request and acknowledge of the four-phase configuration transfer, each a level that holds until the other side has answered it"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_ring.core_holdoff_reg", "u_config_ring.core_down_reg", "u_config_ring.ring_run_reg"]
reason = "each domain's reset state as a level, so that a side ignores the handshake while its peer is in reset. The ring's copy of the core hold-off returns to the core as an echo"

[[crossing]]
scheme = "qualified"
from = ["snap_*", "u_config_ring.xfer_valid_reg", "u_config_ring.xfer_clear_reg"]
reason = "the ring loads the snapshot on the edge that raises the acknowledge and holds it until the next request, and the core takes it only on the done pulse that follows the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["status_*"]
reason = "the core's status registers load only while neither its request nor its reset hold-off is up, so they hold from the rise of a request until the core sees the acknowledge, or the echo of a core reset that dropped the request. The ring copies them on the snapshot edge that the synchronized request enables and the synchronized hold-off blocks"

# POWER

# No source points are given, because the M9 straps are the block's supply
# pins and signoff feeds each supply net over them. The specification's
# 2.5 mW for an SRAM accessed in every cycle is added to the clock-pin energy
# in its Liberty, so every SRAM draws at least that much.
[power]
workload = "test=workload"
macro_mw.fakeram7_256x256 = 2.5
