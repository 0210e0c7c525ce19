[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# MODES
# In nipissing_rpt.modes.toml (115 MHz) and nipissing_rpt_final_125.toml
# (125 MHz), since included files cannot override a mode.

# PORTS
# Every port is driven by a drive-4 buffer and loaded with 10 fF, as the
# constraints state. Scan ports and, in shift, every port are budgeted at 3.5 ns.
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 3.5]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 3.5]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones before the power grid, and the chains are stitched after placement"

# CROSSINGS: LINE BUFFERS
[[crossing]]
scheme = "synchroniser"
from = ["buf_commit_gray*", "buf_video_gray*"]
reason = "Gray counts of committed packets and video packets, rx to tx, one step per commit, zeroed only while tx is closed"

[[crossing]]
scheme = "synchroniser"
from = ["buf_drop_toggle*"]
reason = "one level per buffer, rx to tx, that turns over at each dropped packet, for the line-length control"

[[crossing]]
scheme = "synchroniser"
from = ["buf_rdptr_gray*"]
reason = "Gray read pointers, tx to rx, one step per row read, zeroed only while rx is closed"

[[crossing]]
scheme = "synchroniser"
from = ["u_link_reset.rx_down*", "u_link_reset.tx_down*"]
reason = "down flag of each side of the reset handshake, a level held until the other side's acknowledge returns"

[[crossing]]
scheme = "synchroniser"
from = ["u_link_reset.rx_sees_tx_down*", "u_link_reset.tx_sees_rx_down*"]
reason = "each side's synchronized copy of the other side's down flag, returned as its acknowledge"

# CROSSINGS: BACK-CHANNEL FIFO
[[crossing]]
scheme = "synchroniser"
from = ["u_backchannel.u_fifo.rd_gray*", "u_backchannel.u_fifo.u_wr_gray_sync.d*"]
reason = "Gray read and write pointers of the eight-entry FIFO, held through their own side's reset and zeroed only while the other side is closed"

[[crossing]]
scheme = "qualified"
from = ["u_backchannel.u_fifo.entry*"]
reason = "FIFO entries, read on rx only after their write pointer step has passed the synchroniser"

# CROSSINGS: SETTINGS AND STATUS
[[crossing]]
scheme = "synchroniser"
from = ["cfg_req*", "cfg_ack_rx*", "cfg_ack_tx*", "u_rx_reset.stage2*", "u_tx_reset.stage2*", "rx_cfg_valid*", "tx_cfg_valid*"]
reason = "four-phase settings request and acknowledges, the rx and tx reset states that clear the status copies, and the rx and tx loaded levels, held low from a reset until a transfer arrives"

[[crossing]]
scheme = "qualified"
from = ["cfg_hold*"]
reason = "held settings bus (with FS_CTRL in the final revision), loaded by rx and tx on the synchronised request"

[[crossing]]
scheme = "synchroniser"
from = ["stat_toggle_rx*", "stat_toggle_tx*", "stat_ack_rx*", "stat_ack_tx*"]
reason = "status capture toggles and their acknowledges"

[[crossing]]
scheme = "qualified"
from = ["stat_hold_rx*", "stat_hold_tx*"]
reason = "held status words (the rx one with the frame signature's flags, counts and signatures in the final revision), copied by the ring after the synchronised toggle"

# CROSSINGS: RESETS
[[crossing]]
scheme = "reset"
from = ["rx_rst_n", "tx_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asserted asynchronously, released through two-stage reset synchronisers, each into its own domain only"

[[crossing]]
scheme = "other"
from = ["rx_rst_n", "tx_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronisers, and the tester holds the resets inactive through shift"
