# What the speed grades and the two-lane derivative share: the SRAMs, the
# inserted scan ports, the clock and reset crossings and the cell area goal.
# Each build's file adds its limits, design description, layout files, modes
# and goals.

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous resets from outside the block, each into its own reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_station.core_hold", "u_ring_station.core_run", "u_ring_station.ring_half_running", "u_ring_station.u_framing.request_toggle", "u_ring_station.u_registers.acknowledge_toggle"]
reason = "request and acknowledge toggles and the reset handshake levels of the ring crossing, each into its own two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_station.u_framing.request_write", "u_ring_station.u_framing.request_address", "u_ring_station.u_framing.request_data"]
to = ["u_ring_station.u_registers.access_write", "u_ring_station.u_registers.access_address", "u_ring_station.u_registers.access_data"]
reason = "held by the ring side while its request toggle is open, and taken by the core only after the toggle has passed its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_station.u_registers.response_status", "u_ring_station.u_registers.response_data"]
to = ["u_ring_station.u_framing.answer_status", "u_ring_station.u_framing.answer_data"]
reason = "held by the core side while its acknowledge toggle is open, and taken by the ring side only after the toggle has passed its synchronizer"

[[goal]]
figure = "cell_area_um2"
max = 700000
