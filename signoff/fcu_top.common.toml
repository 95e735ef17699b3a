# ============================================================================
# fcu_top.common.toml
# Sign-off settings of the top shared by its runs
# ============================================================================
design  = "designs/fcu_top.json"
patience = 4

# ----------------------------------------------------------------------------
# Port budgets beyond the specification's
# ----------------------------------------------------------------------------
# The core reset and the test controls come from the chip's controller beside
# the clock generator at the south-west corner, so they get the west budget.
[[timing.port]]
name      = ["core_rst_n", "scan_en", "scan_mode"]
modes     = ["func"]
input_ns  = [0.0, 0.505]

# Scan data carries nothing outside shift, so it gets a nominal 10 ps
# outside the block.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.01]
output_ns = [0.0, 0.01]

# Shift runs at 100 MHz, and every port gets 40% of the test period.
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fcu_partition"
lef  = "build/fcu_partition/abstract/fcu_partition.lef"
gds  = "build/fcu_partition/eco.gds"
lib  = { slow = "build/fcu_partition/abstract/fcu_partition_slow.lib", fast = "build/fcu_partition/abstract/fcu_partition_fast.lib", typical = "build/fcu_partition/abstract/fcu_partition_typical.lib" }

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["in_fwd_data[29]", "in_fwd_data[30]", "in_fwd_data[31]",
          "in_fwd_data[60]", "in_fwd_data[61]", "in_fwd_data[62]",
          "in_fwd_data[63]", "in_fwd_data[92]", "in_fwd_data[93]",
          "in_fwd_data[94]", "in_fwd_data[95]", "in_fwd_data[124]",
          "in_fwd_data[125]", "in_fwd_data[126]", "in_fwd_data[127]",
          "in_bwd_data[29]", "in_bwd_data[30]", "in_bwd_data[31]",
          "in_bwd_data[60]", "in_bwd_data[61]", "in_bwd_data[62]",
          "in_bwd_data[63]", "in_bwd_data[92]", "in_bwd_data[93]",
          "in_bwd_data[94]", "in_bwd_data[95]", "in_bwd_data[124]",
          "in_bwd_data[125]", "in_bwd_data[126]", "in_bwd_data[127]",
          "fab_htrans[0]", "fab_hwdata[15]"]
reason = "bits 31:29 of every input slot and bit 28 of slots 1 to 3 carry nothing, SEQ and NONSEQ transfers are treated alike, and no register has a field at bit 15"

[[allow]]
what   = "constant_output"
names  = ["out_fwd_data[60]", "out_fwd_data[92]", "out_fwd_data[124]",
          "out_bwd_data[60]", "out_bwd_data[92]", "out_bwd_data[124]"]
reason = "bit 28 of output slots 1 to 3 is defined as 0, since only slot 0 carries the start-of-frame mark"

[[allow]]
what   = "latch"
names  = ["scan_lockup_fabric", "scan_lockup_core"]
reason = "lockup latches of scan chain 3 where it passes from fabric to core flops and back, each open while its launching clock is low"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped to scan flops and stitched by placement after synthesis"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------
# fab_rst_n is timed against fab_clk, because the register block takes it
# as a synchronous reset two edges ahead of its synchronised copy.
[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
modes  = ["func"]
reason = "outside pin, asserted asynchronously and released through the core reset synchroniser"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc.cfg_ack_q", "u_cdc.cfg_req_q", "u_cdc.core_busy_q", "u_cdc.core_reset_q",
          "u_cdc.status_ack_q", "u_cdc.status_req_q", "u_fab_reset_sync.stage2"]
reason = "request and acknowledge of the configuration and status transfers, the core's busy and reset state, and the fabric reset seen by the core, each through two flops"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc.snapshot_q"]
reason = "configuration snapshot, loaded by the fabric on the synchronised request and held until the next request, which the core raises only after the synchronised acknowledge has fallen. The core takes it on the synchronised acknowledge, and a core reset never cuts a request short"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc.sent_error_q", "u_cdc.sent_done_q", "u_cdc.sent_discard_fwd_q",
          "u_cdc.sent_discard_bwd_q", "oow_total"]
reason = "status words, held by the core (sent_*) and by the merge (oow_total) from the toggle of the status request until the synchronised acknowledge returns, and taken by the fabric on the synchronised request. A core reset clears none of them, and no frame starts, which would clear oow_total, while a frame-done word is unacknowledged"

[[crossing]]
scheme = "static"
from   = ["g_partition[*].u_partition.sts_oow_count"]
to     = ["u_merge.oow_q"]
reason = "bit 1 of each partition's out-of-window count is a constant 0, since one pass-0 pipeline flags at most one vector a cycle, so the partition's view gives it no clock"
