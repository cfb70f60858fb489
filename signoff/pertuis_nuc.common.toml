# -----------------------------------------------------------------------------
# pertuis_nuc.common.toml : macros, modes and exceptions of every revision
# -----------------------------------------------------------------------------
# =============================================================================
# Macros
# =============================================================================
[[macro]]
name  = "fakeram_256x64"

[[macro]]
name  = "fakeram_256x128"

[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.v"]

# =============================================================================
# Modes
# =============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/pertuis_nuc_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pertuis_nuc_shift.sdc"]

# =============================================================================
# Port budgets the specification leaves to the implementation
# =============================================================================
# The interrupt is an APB-side output and takes the APB budget.
[[timing.port]]
name      = "irq_frame_done"
modes     = ["func", "shift"]
output_ns = [0.0, 5.0]

# Chain 15 is on apb_clk and takes the APB budget
[[timing.port]]
name      = "scan_in[15]"
modes     = ["func", "shift"]
input_ns  = [0.0, 5.0]

[[timing.port]]
name      = "scan_out[15]"
modes     = ["func", "shift"]
output_ns = [0.0, 5.0]

# Chains 0 to 14 are on core_clk and take the stream budgets
[[timing.port]]
name      = "scan_*"
modes     = ["func", "shift"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.450]

# Functional ports keep their functional budgets in shift mode
[[timing.port]]
name      = "s_axis_*"
modes     = ["shift"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name      = "m_axis_*"
modes     = ["shift"]
input_ns  = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name      = "apb_p*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# =============================================================================
# Inputs that the design does not read
# =============================================================================
[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words at byte addresses, so address bits 1:0 are ignored"

[[allow]]
what   = "unread_input"
names  = ["apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]",
          "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register field lies above bit 24"

[[allow]]
what   = "unread_input"
names  = ["s_axis_tdata[30]", "s_axis_tdata[31]", "s_axis_tdata[62]", "s_axis_tdata[63]"]
reason = "bits 31:30 of each pixel half of an input beat are zero and ignored"

# =============================================================================
# Scan insertion
# =============================================================================
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and the chains stitched after placement"

# =============================================================================
# Clock-domain crossings
# =============================================================================
[[crossing]]
scheme = "other"
from   = ["core_rst_n", "apb_rst_n"]
modes  = ["shift"]
reason = "test_mode takes both resets straight from their pins in shift mode"

[[crossing]]
scheme = "synchroniser"
from   = ["core_rst_n", "apb_rst_n"]
modes  = ["func"]
reason = "reset pins, synchronized on both edges by two flops in each domain that uses them"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_bridge.req_q", "u_control.ack_q", "u_control.irq_level_q"]
reason = "four-phase request and acknowledge, and the interrupt level, each a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_bridge.addr_q*", "u_apb_bridge.wdata_q*", "u_apb_bridge.write_q"]
reason = "request fields held while req is high and used only after its synchronized rise"

[[crossing]]
scheme = "qualified"
from   = ["u_control.ack_rdata_q*", "u_control.ack_error_q"]
reason = "response held while ack is high and sampled only after its synchronized rise"
