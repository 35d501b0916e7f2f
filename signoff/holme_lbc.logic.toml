# Crossings, inserted scan and structural allowances

# Resets
# Shift mode holds both resets inactive, so the synchronisers' bypass under
# test_mode makes no crossing there.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.first_stage"]
modes = ["func"]
reason = "rst_n is asynchronous at the pin and reaches the core logic only through the two-flop reset synchroniser u_core_reset"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.first_stage"]
modes = ["func"]
reason = "ring_rst_n is asynchronous at the pin and reaches the ring logic only through the two-flop reset synchroniser u_ring_reset"

# Each partition takes both raw resets and synchronises them in its own
# u_core_reset and u_ring_reset, which the partition's crossings check judges.
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_link*.rst_n"]
modes = ["func"]
reason = "the partition synchronises rst_n in its own two-flop reset synchroniser, checked at the partition's level"

[[crossing]]
scheme = "other"
from = ["ring_rst_n"]
to = ["u_link*.ring_rst_n"]
modes = ["func"]
reason = "the partition synchronises ring_rst_n in its own two-flop reset synchroniser, checked at the partition's level"

# Register access from the ring to the core
[[crossing]]
scheme = "synchroniser"
from = ["u_crossing.request_toggle"]
to = ["u_crossing.u_request_sync.first_stage"]
reason = "the ring side's request toggle enters the core domain through sync_bit u_request_sync"

[[crossing]]
scheme = "qualified"
from = ["access_address", "access_write", "access_write_data"]
to = ["reg_address", "reg_write", "reg_write_data"]
reason = "address, write flag and write data stay steady from the request toggle's flip until ring_ready returns, and the core takes them only on start, which follows from the synchronised request toggle"

# Acknowledge and read data back to the ring
[[crossing]]
scheme = "synchroniser"
from = ["u_crossing.acknowledge_toggle"]
to = ["u_crossing.u_acknowledge_sync.first_stage"]
reason = "the core's acknowledge toggle returns to the ring domain through sync_bit u_acknowledge_sync"

[[crossing]]
scheme = "qualified"
from = ["access_read_data"]
to = ["access_write_data"]
reason = "read data changes only with the acknowledge toggle, and the ring node loads it into its data register only on access_done, which follows from the synchronised acknowledge toggle"

# Core reset seen from the ring side
[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.second_stage"]
to = ["u_crossing.u_core_reset_sync.first_stage"]
reason = "the synchronised core reset enters the ring domain through sync_bit u_core_reset_sync, so that a ring reset clears the request toggle only while the core is in reset too"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop of the top for a scan flop with SE on scan_en and stitches chains 36 to 38 from scan_in to scan_out after global placement, where the RTL ties those scan_out bits low. Bits 0 to 35 pass through to the partitions, whose stitched chains the RTL lacks"

[[inserted]]
hold = { test_mode = 0 }
stage = "layout"
reason = "synthesis turns register enables at the top into clock gates with the test enable tied low, and the flow joins that enable to test_mode so that the clock reaches every scan flop in shift. With test_mode high those registers load on every edge where the RTL holds them, so the netlists agree with the RTL only with test_mode low, as in functional operation"
