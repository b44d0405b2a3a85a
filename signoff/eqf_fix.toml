# ------------------------------------------------------------------------
# eqf_fix.toml  Sign-off configuration of release 1.8
# ------------------------------------------------------------------------

include = "signoff/eqf-area.limits.toml"
name    = "eqf-fix"

# Release 1.8 has the RTL, constraints and bench of its own patched copy,
# laid out anew with release 1.5's limits and goals
design  = "fix/design.json"

# The mutant analysis of a 40,000-cell block needs more than the stock time
patience = 3

# ------------------------------------------------------------------------
# Built files
# ------------------------------------------------------------------------

# A trial layout is timed with -D layout=FOLDER, and an earlier stage is
# read with -D stage=NAME
[vars]
layout = "build/fix/pnr"
stage  = "10_leakage"

# The synthesized netlist is that of the patched copy
[files]
synth = "build/fix/src/build/synth/eqf.v"
def   = "$layout/$stage.def"
gds   = "$layout/final.gds"

# ------------------------------------------------------------------------
# Abstract of release 1.7
# ------------------------------------------------------------------------

# The layers are the upper supply grid
[frozen]
start  = "build/respin/pnr/10_leakage.def"
keep   = ["pins", "pin_order", "outline"]
layers = ["M8", "M9", "V7", "V8"]
reason = "the chip keeps release 1.7's abstract: its outline, its pins in their order and the upper supply grid"

# ------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["build/fix/src/constraints/eqf_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["build/fix/src/constraints/eqf_shift.sdc"]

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
# Committed hand-off views of release 1.8, as make fix-views builds them
# ------------------------------------------------------------------------

[[rebuilt]]
committed = "fix/views/eqf_top.lef"
built     = "build/fix/views/eqf_top.lef"

[[rebuilt]]
committed = "fix/views/*.lib"
built     = "build/fix/views/*.lib"

[[rebuilt]]
committed = "fix/views/*.sdc"
built     = "build/fix/views/*.sdc"

[[rebuilt]]
committed = "fix/views/eqf_top_chains.txt"
built     = "build/fix/views/eqf_top_chains.txt"

# The power goals of release 1.2 are the release's goals, in its limits
