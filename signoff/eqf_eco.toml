# ------------------------------------------------------------------------
# eqf_eco.toml  Sign-off configuration of the release 1.1 ECO
# ------------------------------------------------------------------------

include = "signoff/eqf.limits.toml"
name    = "eqf-eco"
design  = "eco/design.json"

# The mutant analysis of a 40,000-cell block needs more than the stock time
patience = 3

# ------------------------------------------------------------------------
# Built files
# ------------------------------------------------------------------------

# The layout is the ECO's. The reference run of the patched design through
# the 1.0 flow is timed with -D layout=build/eco/src/build/pnr/8_route.
[vars]
layout = "build/eco/pnr/6_fill"

# The synthesized netlist is that of the patched copy of the tree
[files]
synth = "build/eco/src/build/synth/eqf.v"
def   = "$layout.def"
gds   = "build/eco/pnr/final.gds"

# ------------------------------------------------------------------------
# Start of the ECO
# ------------------------------------------------------------------------

# The chip's floorplan holds the released pins and outline
[frozen]
start  = "build/pnr/10_leakage.def"
keep   = ["pins", "pin_order", "outline"]
reason = "release 1.0 is handed off, so the ECO keeps its pins, their order and its outline"

# ------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/eqf_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/eqf_shift.sdc"]

[[macro]]
name = "fakeram_256x64"

# ------------------------------------------------------------------------
# Port budgets beyond the specification's
# ------------------------------------------------------------------------

# Ready leaves on the pixel clock with the pixel budget
[[timing.port]]
name      = "s_axis_tready"
modes     = ["func", "shift"]
output_ns = [0.0, 0.425]

# Scan ports in the functional mode, half a core cycle
[[timing.port]]
name     = ["scan_en", "scan_in*"]
modes    = ["func"]
input_ns = [0.0, 0.47]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.47]

# Scan ports in shift, half of the 10 ns shift cycle
[[timing.port]]
name     = ["scan_en", "scan_in*"]
modes    = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.0, 5.0]

# Functional ports keep their budgets in shift
[[timing.port]]
name     = ["s_axis_tdata*", "s_axis_tvalid", "s_axis_tuser", "s_axis_tlast"]
modes    = ["shift"]
input_ns = [0.0, 0.425]

[[timing.port]]
name      = "coef_*"
modes     = ["shift"]
output_ns = [0.0, 0.375]

[[timing.port]]
name      = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready", "hreadyout", "hresp", "hrdata*"]
modes     = ["shift"]
input_ns  = [0.0, 1.25]
output_ns = [0.0, 1.25]

# Drivers and loads of the specification
[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 4

# ------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "hresetn"]
modes  = ["func"]
reason = "each reset pin is released through a synchronizer in each of the two domains"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_cdc.config_request*", "u_cdc.config_acknowledge*", "u_cdc.status_request*", "u_cdc.status_acknowledge*"]
gated_by = ["u_cdc.core_handshake_rst*", "u_cdc.fabric_handshake_rst*"]
reason   = "toggle request and acknowledge of the configuration and status handshakes"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc.config_transfer*", "u_cdc.status_transfer*"]
reason = "transfer registers stay unchanged from request to acknowledge and are captured after the synchronized request"

# ------------------------------------------------------------------------
# Netlist structure
# ------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["htrans[0]"]
reason = "AHB-Lite IDLE and BUSY differ from NONSEQ and SEQ only in htrans[1]"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latch where the scan chain passes from the core clock to the fabric clock"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched into eight chains after placement"

# ------------------------------------------------------------------------
# Committed hand-off views of the ECO, as make eco-views builds them
# ------------------------------------------------------------------------

[[rebuilt]]
committed = "eco/views/eqf_top.lef"
built     = "build/eco/views/eqf_top.lef"

[[rebuilt]]
committed = "eco/views/*.lib"
built     = "build/eco/views/*.lib"

[[rebuilt]]
committed = "eco/views/*.sdc"
built     = "build/eco/views/*.sdc"

[[rebuilt]]
committed = "eco/views/eqf_top_chains.txt"
built     = "build/eco/views/eqf_top_chains.txt"

# ------------------------------------------------------------------------
# Extent of the ECO
# ------------------------------------------------------------------------

# From the trial of the whole ECO on the released layout: 162 cells added
# (113 by the patch, 49 by the repair of touched nets), 26 removed, 8 sized,
# none moved, 408 nets rerouted (354 routed again by the stages, the rest
# moved by the router). The bounds leave about 10% for a change of the
# repair, and none for moving a released cell.
[[goal]]
figure = "cells_added"
max    = 180

[[goal]]
figure = "cells_removed"
max    = 30

[[goal]]
figure = "cells_resized"
max    = 12

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 450
