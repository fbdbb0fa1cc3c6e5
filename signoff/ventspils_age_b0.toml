#------------------------------------------------------------------------------
# ventspils_age_b0.toml  Sign-off configuration of the B0 refit
#------------------------------------------------------------------------------
include  = ["signoff/ventspils_age.limits.toml", "signoff/ventspils_age.sources.toml"]
design   = "design.json"
patience = 4

# flow is A0's build folder and b0 is B0's, whose flow starts from A0's final layout. -D flow=FOLDER and
# -D b0=FOLDER sign off other runs.
[vars]
flow = "build/flow"
b0   = "build/b0"

# Equivalence is proved against A0's final netlist, whose logic B0 keeps.
[files]
synth = "$flow/6_final.v"
odb   = "$b0/6_final.odb"
gds   = "$b0/6_final.gds"

#------------------------------------------------------------------------------
# Frozen logic
#------------------------------------------------------------------------------

# B0 keeps A0's scan chains register for register (scan_keep_order in flow/b0/settings.tcl), so every register
# keeps A0's inputs and nothing is excepted. B0 layouts built before that (runs 011 to 018) had their chains
# stitched again by location, which gave almost every register a new scan input, and frozen.except names whole
# registers only. Equiv, with scan_enable and test_mode held at 0, proves the functional logic against A0's netlist.
[frozen]
start  = "$flow/6_final.odb"
keep   = ["logic", "ports", "pin_order"]
reason = "B0 keeps A0's logic and ports, and every pin keeps its edge and its order along it. The north pins move down with the edge, so pin shapes and the outline are not kept, and placement and the clock tree are redone; the scan chains keep their order."

[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

#------------------------------------------------------------------------------
# Modes
#------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]

#------------------------------------------------------------------------------
# Port budgets beyond the functional interfaces
#------------------------------------------------------------------------------

# Scan ports are timed in shift and capture at a fifth of the 10 ns period.
[[timing.port]]
name       = ["scan_in*", "scan_out*"]
input_pct  = [0, 20]
output_pct = [0, 20]

[[timing.port]]
name      = ["done"]
modes     = ["func"]
output_ns = [0.0, 1.0]

# Test modes keep the functional budgets at the 10 ns test clocks.
[[timing.port]]
name      = ["ring_*"]
modes     = ["shift", "capture"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name      = ["tile_*"]
modes     = ["shift", "capture"]
input_ns  = [0.0, 0.320]
output_ns = [0.0, 0.320]

[[timing.port]]
name      = ["ahb_*", "hresetn", "done"]
modes     = ["shift", "capture"]
input_ns  = [0.0, 1.0]
output_ns = [0.0, 1.0]

#------------------------------------------------------------------------------
# Scan
#------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_enable = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "A0 swaps in the scan flip-flops, and B0 stitches its chains again by location after global placement"

#------------------------------------------------------------------------------
# Constant outputs and unread inputs
#------------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["ahb_rdata[11]", "ahb_rdata[12]", "ahb_rdata[13]", "ahb_rdata[15]", "ahb_rdata[17]", "ahb_rdata[18]",
          "ahb_rdata[19]", "ahb_rdata[20]", "ahb_rdata[21]", "ahb_rdata[23]", "ahb_rdata[24]", "ahb_rdata[27]",
          "ahb_rdata[29]", "ahb_rdata[31]", "ring_cw_tx_header[11]", "ring_cw_tx_header[12]",
          "ring_cw_tx_header[13]", "ring_cw_tx_header[14]", "ring_cw_tx_header[15]", "ring_cw_tx_header[16]",
          "ring_cw_tx_header[17]", "ring_cw_tx_header[18]", "ring_cw_tx_header[19]", "ring_cw_tx_header[20]",
          "ring_cw_tx_header[21]", "ring_cw_tx_header[22]", "ring_cw_tx_header[23]", "ring_cw_tx_header[24]",
          "ring_cw_tx_header[25]", "ring_cw_tx_header[26]", "ring_cw_tx_header[27]", "ring_cw_tx_header[28]",
          "ring_cw_tx_header[29]", "ring_cw_tx_header[30]", "ring_cw_tx_header[31]", "ring_ccw_tx_header[11]",
          "ring_ccw_tx_header[12]", "ring_ccw_tx_header[13]", "ring_ccw_tx_header[14]",
          "ring_ccw_tx_header[15]", "ring_ccw_tx_header[16]", "ring_ccw_tx_header[17]",
          "ring_ccw_tx_header[18]", "ring_ccw_tx_header[19]", "ring_ccw_tx_header[20]",
          "ring_ccw_tx_header[21]", "ring_ccw_tx_header[22]", "ring_ccw_tx_header[23]",
          "ring_ccw_tx_header[24]", "ring_ccw_tx_header[25]", "ring_ccw_tx_header[26]",
          "ring_ccw_tx_header[27]", "ring_ccw_tx_header[28]", "ring_ccw_tx_header[29]",
          "ring_ccw_tx_header[30]", "ring_ccw_tx_header[31]"]
reason = "register bits that no field uses read as 0, ring header bits [31:12] are sent as 0, and bit 11 is the port's fixed direction"

[[allow]]
what   = "unread_input"
names  = ["ahb_trans[0]", "ahb_wdata[10]", "ahb_wdata[11]", "ahb_wdata[12]", "ahb_wdata[13]", "ahb_wdata[14]",
          "ahb_wdata[15]", "ahb_wdata[16]", "ahb_wdata[17]", "ahb_wdata[18]", "ahb_wdata[19]", "ahb_wdata[20]",
          "ahb_wdata[21]", "ahb_wdata[22]", "ahb_wdata[23]", "ahb_wdata[24]", "ahb_wdata[25]", "ahb_wdata[26]",
          "ahb_wdata[27]", "ahb_wdata[28]", "ahb_wdata[29]", "ahb_wdata[30]", "ahb_wdata[31]",
          "ring_cw_rx_header[12]", "ring_cw_rx_header[13]", "ring_cw_rx_header[14]", "ring_cw_rx_header[15]",
          "ring_cw_rx_header[16]", "ring_cw_rx_header[17]", "ring_cw_rx_header[18]", "ring_cw_rx_header[19]",
          "ring_cw_rx_header[20]", "ring_cw_rx_header[21]", "ring_cw_rx_header[22]", "ring_cw_rx_header[23]",
          "ring_cw_rx_header[24]", "ring_cw_rx_header[25]", "ring_cw_rx_header[26]", "ring_cw_rx_header[27]",
          "ring_cw_rx_header[28]", "ring_cw_rx_header[29]", "ring_cw_rx_header[30]", "ring_cw_rx_header[31]",
          "ring_ccw_rx_header[12]", "ring_ccw_rx_header[13]", "ring_ccw_rx_header[14]",
          "ring_ccw_rx_header[15]", "ring_ccw_rx_header[16]", "ring_ccw_rx_header[17]",
          "ring_ccw_rx_header[18]", "ring_ccw_rx_header[19]", "ring_ccw_rx_header[20]",
          "ring_ccw_rx_header[21]", "ring_ccw_rx_header[22]", "ring_ccw_rx_header[23]",
          "ring_ccw_rx_header[24]", "ring_ccw_rx_header[25]", "ring_ccw_rx_header[26]",
          "ring_ccw_rx_header[27]", "ring_ccw_rx_header[28]", "ring_ccw_rx_header[29]",
          "ring_ccw_rx_header[30]", "ring_ccw_rx_header[31]"]
reason = "ahb_trans[0] only tells NONSEQ from SEQ, which the slave treats alike; write data above the widest field (10 bits) and ring header bits [31:12] are ignored"

#------------------------------------------------------------------------------
# Clock-domain crossings
#------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
modes  = ["func"]
reason = "the core reset pin is asynchronous and passes the two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from   = ["core_rst_n"]
modes  = ["shift", "capture"]
reason = "in test mode the synchronized reset is replaced by the pin, so scan controls it"

[[crossing]]
scheme = "synchroniser"
from   = ["u_registers.request", "u_crossing.acknowledge", "u_crossing.core_idle"]
reason = "single-bit four-phase handshake and idle flag, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_registers.request_command", "u_registers.ring_size", "u_registers.tile_index",
          "u_registers.shard_flits", "u_registers.base", "u_crossing.completion_code"]
reason = "the command words are a copy that the COMMAND write takes as it raises the request, which no reset clears, and the completion code is written as acknowledge rises and held, through a core reset too, until the request falls; each is sampled only after its request or acknowledge has passed its synchronizer (specification 6.1)"

#------------------------------------------------------------------------------
# Power workload
#------------------------------------------------------------------------------

# The workload run marks its steady gather with two figures.
[power]
workload = "test=workload,skew=0"
from_ns  = "activity_start_ns"
to_ns    = "activity_end_ns"

#------------------------------------------------------------------------------
# B0 outline
#------------------------------------------------------------------------------

# The width is A0's, and the compute cluster takes at least 4% of the A0 die height (136.080 um) along the north
# edge.
[[goal]]
figure = "die_width_um"
min    = 601.884
max    = 601.884

[[goal]]
figure = "die_height_um"
max    = 130.637

[[goal]]
figure = "utilisation_pct"
max    = 48

#------------------------------------------------------------------------------
# Generated files
#------------------------------------------------------------------------------

# The committed pin map of B0 (make views-pin-map REVISION=b0) is held to the one built from B0's final layout.
[[rebuilt]]
committed = "doc/views/ventspils_age_b0_pins.csv"
built     = "build/views_b0/ventspils_age_pins.csv"
