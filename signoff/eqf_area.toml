# ------------------------------------------------------------------------
# eqf_area.toml  Sign-off configuration of release 1.5
# ------------------------------------------------------------------------

include = "signoff/eqf-area.limits.toml"
name    = "eqf-area"

# Release 1.5 has release 1.2's RTL, bench and patched copy
design  = "power/design.json"

# The mutant analysis of a 40,000-cell block needs more than the stock time
patience = 3

# ------------------------------------------------------------------------
# Built files
# ------------------------------------------------------------------------

# Release 1.5 is laid out from the synthesis of release 1.2's patched copy
# in a folder of its own. A trial layout is timed with -D layout=FOLDER,
# and an earlier stage is read with -D stage=NAME (frozen on the placement).
[vars]
layout = "build/area/pnr"
stage  = "10_leakage"

[files]
synth = "build/power/src/build/synth/eqf.v"
def   = "$layout/$stage.def"
gds   = "$layout/final.gds"

# ------------------------------------------------------------------------
# Pins of release 1.2 in their order
# ------------------------------------------------------------------------

# The chip takes a new abstract: the outline, the pin positions and the
# supply straps' extent change, while every pin keeps its released edge and
# its order along it
[frozen]
start  = "build/power/pnr/10_leakage.def"
keep   = ["pin_order"]
reason = "release 1.2 is in the chip, which takes the smaller outline with every pin on its released edge in its released order"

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
reason = "scan flops are swapped in and stitched into eight chains after placement, and stitched again after the clock tree"

# ------------------------------------------------------------------------
# Committed hand-off views of release 1.5, as make area-views builds them
# ------------------------------------------------------------------------

[[rebuilt]]
committed = "area/views/eqf_top.lef"
built     = "build/area/views/eqf_top.lef"

[[rebuilt]]
committed = "area/views/*.lib"
built     = "build/area/views/*.lib"

[[rebuilt]]
committed = "area/views/*.sdc"
built     = "build/area/views/*.sdc"

[[rebuilt]]
committed = "area/views/eqf_top_chains.txt"
built     = "build/area/views/eqf_top_chains.txt"

# The power goals of release 1.2 are the release's goals, in its limits
