# =============================================================================
# cpmd.toml  Sign-off configuration of the flat detector block
# =============================================================================
include = "signoff/cpmd.limits.toml"
design = "design.json"
patience = 4

# axil_clk is divided from core_clk outside the block and its edges fall on core_clk edges.
related_clocks = [["core_clk", "axil_clk"]]

[files]
synth = "build/flow/results/sky130hd/cpmd/base/1_2_yosys.v"
odb = "build/flow/results/sky130hd/cpmd/base/6_final.odb"
gds = "build/flow/results/sky130hd/cpmd/base/6_final.gds"

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
# The flow reads run-time copies of the SRAM LEFs with antenna gate areas on their inputs.
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/kit/sram/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/kit/sram/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc = ["constraints/cpmd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cpmd_shift.sdc"]

# -----------------------------------------------------------------------------
# Ports
# -----------------------------------------------------------------------------
[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "The SRAM Liberty limits address and mask slew to 0.04 ns, the end of its characterized range, which no sky130_fd_sc_hd driver meets at ss. The SDC holds these pins to its 0.75 ns design limit."

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 6.25]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 6.25]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 16.0]

[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "s_axil_*"
modes = ["shift"]
input_ns = [0.0, 13.5]
output_ns = [0.0, 13.5]

# -----------------------------------------------------------------------------
# Crossings and inserted logic
# -----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "axil_rst_n"]
modes = ["func"]
reason = "Both resets are asynchronous at the pins. Each feeds only the first stage of its own two-stage cpmd_reset_sync, which synchronizes assertion and release."

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops, chains and lockup latches are inserted after synthesis, and scan_out is tied low in the RTL until then."

# -----------------------------------------------------------------------------
# Registers that synthesis recodes
# -----------------------------------------------------------------------------
[[retimed]]
registers = ["u_scaler.gain_bits*", "u_scaler.g_sample*.scaled_sum_*", "u_scaler.g_sample*.scaled_carry_*", "u_mf_bank.g_lane*.u_lane.sum_*"]
reason = "Synthesis stores the registered gain as its five Booth digits (gain_digit) instead of its bits, drops the three low bits of each scaled sum, which the gain's zero LSB holds at 0, splits each scaled carry-save pair differently between its sum and carry words, and folds bit 12 of each lane's carry-save sum into its carry. The registers that these feed are judged by the random runs."

# -----------------------------------------------------------------------------
# Structure
# -----------------------------------------------------------------------------
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "Lockup latches (sky130_fd_sc_hd__dlxtn) where a scan chain passes from one clock domain to the other; transparent while the clock is low, they hold the last bit of one domain through the other's rising edge."

[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "The register file answers OKAY (00) or SLVERR (10) only, so the low bit of each AXI4-Lite response is always 0."

[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]"]
reason = "Registers are 32-bit words at word addresses; the byte offset within the word is not decoded."

[[allow]]
what = "unread_input"
names = ["s_axil_wdata[8]", "s_axil_wdata[9]", "s_axil_wdata[10]", "s_axil_wdata[11]", "s_axil_wdata[12]", "s_axil_wdata[13]", "s_axil_wdata[14]", "s_axil_wdata[15]", "s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]", "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]", "s_axil_wstrb[1]", "s_axil_wstrb[2]", "s_axil_wstrb[3]"]
reason = "Every writable field lies in bits 7:0, so a write takes wdata[7:0] under wstrb[0] and ignores the upper bytes."
