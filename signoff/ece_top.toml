# ============================================================================
# ece_top.toml
# Sign-off configuration of ece_top
# ============================================================================

include = ["signoff/ece_top.limits.toml", "signoff/ece_top_power.toml"]
design  = "design.json"

# The top holds 33 macros and two partitions' layouts, so its tools get
# three times the default time.
patience = 3

[vars]
xor_views   = "build/ece_xor/views"
slice_views = "build/ece_slice/views"

[files]
synth = "build/ece_top/synth/synth.v"
odb   = "build/ece_top/final/final.odb"
gds   = "build/ece_top/final/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/ece_top_func.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/ece_top_bist.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/ece_top_scan_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets beside the specification's
# ----------------------------------------------------------------------------

# In functional modes the scan pins only wire through to the partitions.
[[timing.port]]
name      = "scan_*"
modes     = ["func", "bist"]
input_ns  = [0.0, 0.227]
output_ns = [0.0, 0.227]

# The tester drives every pin in shift at 100 MHz.
[[timing.port]]
name      = "*"
modes     = ["scan_shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# Each partition's abstract, layout and one timing view a corner, written
# from its final database. CI points the views at the placed partitions.
[[macro]]
name = "ece_xor"
lef  = "$xor_views/ece_xor.lef"
gds  = "build/ece_xor/final/final.gds"
lib  = { slow = "$xor_views/ece_xor_slow.lib", typical = "$xor_views/ece_xor_typical.lib", fast = "$xor_views/ece_xor_fast.lib" }

[[macro]]
name = "ece_slice"
lef  = "$slice_views/ece_slice.lef"
gds  = "build/ece_slice/final/final.gds"
lib  = { slow = "$slice_views/ece_slice_slow.lib", typical = "$slice_views/ece_slice_typical.lib", fast = "$slice_views/ece_slice_fast.lib" }

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latch where a top scan chain passes from pclk to clk flops"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, chains and the scan_out gates are inserted after floorplan"

# ----------------------------------------------------------------------------
# Constant outputs and unread inputs of the interface
# ----------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["cpl_data[17]", "cpl_data[18]", "cpl_data[19]", "cpl_data[20]", "cpl_data[21]",
          "cpl_data[22]", "cpl_data[23]", "cpl_data[24]", "cpl_data[25]", "cpl_data[26]",
          "cpl_data[27]", "cpl_data[28]", "cpl_data[29]", "cpl_data[30]", "cpl_data[31]"]
reason = "completion bits 31:17 are zero (interface, section 2.2)"

[[allow]]
what   = "constant_output"
names  = ["fl_addr[0]", "fl_addr[1]", "fl_addr[2]", "fl_addr[3]", "fl_addr[4]",
          "ld_req_addr[0]", "ld_req_addr[1]", "ld_req_addr[2]", "ld_req_addr[3]", "ld_req_addr[4]"]
reason = "beat and record addresses are 32-byte aligned: PARITY_BASE 4 KiB, RECORD_BASE 32 bytes, one 32-byte beat each (interface, section 2.4)"

[[allow]]
what   = "unread_input"
names  = ["ing_desc[22]", "ing_desc[23]"]
reason = "descriptor bits 23:22 are reserved and ignored (interface, section 2.1)"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
# The only crossings are the APB register crossing and the reset
# synchronizers (specification, section 2.1). The APB side holds its
# request, address, write flag and data steady while its request phase
# crosses; the core side holds its response while its acknowledge phase
# crosses back (rtl/ece_csr.sv).
[[crossing]]
scheme = "synchroniser"
from   = ["u_csr.u_apb.request", "u_csr.u_regs.acknowledge"]
reason = "request and acknowledge phases of the APB register handshake, each into a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_csr.u_regs.reset_flag", "u_csr.u_apb.reset_ack"]
reason = "core reset flag and its return from the APB side's register, each into a two-stage synchronizer; the core declines requests until the return arrives (specification, section 2.4)"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset_sync.stage1"]
reason = "core reset pin into its two-stage synchronizer (specification, section 2.2)"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
to     = ["u_apb_reset_sync.stage1"]
reason = "APB reset pin into its two-stage synchronizer (specification, section 2.2)"

[[crossing]]
scheme = "reset"
from   = ["u_apb_reset_sync.stage2"]
reason = "the APB domain's reset state into the core domain's synchronizer, which ends a core-side access on an APB reset (specification, section 2.4)"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core_reset_sync.stage2"]
to     = ["u_core_reset_pclk_sync.stage1"]
reason = "the core domain's reset state into the APB domain's synchronizer, so that APB accesses during a core reset end with an error (specification, section 2.3)"

[[crossing]]
scheme = "qualified"
from   = ["u_csr.u_apb.request_addr", "u_csr.u_apb.request_write", "u_csr.u_apb.request_wdata"]
reason = "held by the APB side from before its request phase changes until the acknowledge returns; sampled by the core side after the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_csr.u_regs.response_data", "u_csr.u_regs.response_error"]
reason = "held by the core side from before its acknowledge phase changes until the next request; sampled by the APB side after the synchronized acknowledge"
