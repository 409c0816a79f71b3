# ----------------------------------------------------------------------------
# ris.toml  Sign-off configuration of damavand_ris
# ----------------------------------------------------------------------------

# The power sources are the met5 strap ends, written by flow/power_sources.tcl.
include  = ["signoff/ris.limits.toml", "signoff/ris.power.toml"]
design   = "design.json"
patience = 4

[files]
synth = "build/ris/1_synth.v"
odb   = "build/ris/final.odb"
gds   = "build/ris/final.gds"

# ============================================================================
# Corners and modes
# ============================================================================
# The grade script's Liberty: the kit's, with every transition limit held to
# 1.0 ns on data pins and 0.5 ns on clock pins.
[[corner]]
name = "ss_100C_1v60"
lib  = ["build/grade/sky130_fd_sc_hd__ss_100C_1v60.lib"]

[[corner]]
name = "tt_025C_1v80"
lib  = ["build/grade/sky130_fd_sc_hd__tt_025C_1v80.lib"]

[[corner]]
name = "ff_n40C_1v95"
lib  = ["build/grade/sky130_fd_sc_hd__ff_n40C_1v95.lib"]

[[mode]]
name    = "func"
sdc     = ["constraints/func.sdc"]
corners = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]

[[mode]]
name    = "shift"
sdc     = ["constraints/shift.sdc"]
corners = ["ss_100C_1v60", "ff_n40C_1v95"]

# ============================================================================
# Macros
# ============================================================================
# Run-time LEF with antenna gate areas, and the sign-off Liberty that keeps
# the kit's 0.04 ns address-pin limit.
[[macro]]
name  = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef   = "build/grade/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
lib   = "build/grade/signoff/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib"
model = ["tb/sram_model.sv"]

# ============================================================================
# Port budgets the specification leaves open
# ============================================================================
[[timing.port]]
name   = ["clk_core", "pclk", "rst_core_n", "presetn", "pwr_good"]
driver = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name    = ["scan_*", "test_mode"]
modes   = ["func"]
driver  = "sky130_fd_sc_hd__buf_2"
load_ff = 10

# Functional ports keep their budgets in shift mode.
[[timing.port]]
name      = ["fe_*"]
modes     = ["shift"]
input_ns  = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver    = "sky130_fd_sc_hd__buf_2"
load_ff   = 10

[[timing.port]]
name      = ["sch_*", "rtap_*"]
modes     = ["shift"]
input_ns  = [0.0, 5.3]
output_ns = [0.0, 5.3]
driver    = "sky130_fd_sc_hd__buf_2"
load_ff   = 10

[[timing.port]]
name      = ["dfi_*", "phy_*", "pwr_en*"]
modes     = ["shift"]
input_ns  = [0.0, 6.7]
output_ns = [0.0, 6.7]
driver    = "sky130_fd_sc_hd__buf_2"
load_ff   = 10

[[timing.port]]
name      = ["apb_*", "irq"]
modes     = ["shift"]
input_ns  = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver    = "sky130_fd_sc_hd__buf_2"
load_ff   = 10

# ============================================================================
# Scan
# ============================================================================
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after floorplan and the chains are stitched after placement"

# ============================================================================
# Crossings
# ============================================================================
[[crossing]]
scheme = "synchroniser"
from   = ["pwr_good"]
reason = "power-good of the board load switches has no clock and enters through ris_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["*access_req", "*access_ack", "*irq_level", "*core_reset_sync*second_stage"]
to     = ["*request_sync*first_stage*", "*crossing_sync*first_stage*"]
reason = "APB request and acknowledge, the interrupt level and the released core reset cross through ris_sync"

[[crossing]]
scheme = "qualified"
from   = ["*access_addr", "*access_write", "*access_wdata"]
to     = ["*capture_addr*", "*capture_write*", "*capture_wdata*"]
reason = "held APB address, direction and write data change only while request and acknowledge are both low, and clk_core copies them into its capture registers on the synchronized request before any decode"

[[crossing]]
scheme = "qualified"
from   = ["*response_data", "*response_error"]
to     = ["*apb_prdata*", "*apb_pslverr*"]
reason = "the response has no reset and is written only in the cycle that raises the acknowledge, so it holds, through a core reset too, until the core performs the next access on a new request; the bridge takes it into apb_prdata and apb_pslverr on the synchronized acknowledge while its request is still high, before it can make that new request"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "presetn"]
modes  = ["func"]
reason = "each reset is asserted asynchronously and released through its own ris_reset_sync"

[[crossing]]
scheme = "other"
from   = ["rst_core_n", "presetn"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizers so that the tester drives every flop reset directly, and changes them only outside shift"

# ============================================================================
# Reserved port bits
# ============================================================================
[[allow]]
what   = "unread_input"
names  = [
         "fe_cmd[38]", "fe_cmd[39]", "fe_cmd[40]", "fe_cmd[41]", "fe_cmd[42]", "fe_cmd[43]",
         "fe_cmd[44]", "fe_cmd[45]", "fe_cmd[46]", "fe_cmd[47]", "fe_cmd[48]", "fe_cmd[49]",
         "fe_cmd[50]", "fe_cmd[51]", "fe_cmd[52]", "fe_cmd[53]", "fe_cmd[54]", "fe_cmd[55]",
         "fe_cmd[56]", "fe_cmd[57]", "fe_cmd[58]", "fe_cmd[59]", "fe_cmd[60]", "fe_cmd[61]",
         "fe_cmd[62]", "fe_cmd[63]",
]
reason = "bits 63:38 of the front-end command are reserved and ignored (interface section 3.1)"

[[allow]]
what   = "constant_output"
names  = ["sch_cmd[41]", "sch_cmd[42]", "sch_cmd[43]", "sch_cmd[44]", "sch_cmd[45]", "sch_cmd[46]", "sch_cmd[47]"]
reason = "bits 47:42 of the scheduler command are zero (interface section 4.1), and bit 41 is zero because the maintenance codes run 0 to 5 (interface section 4.3)"

[[allow]]
what   = "constant_output"
names  = ["phy_trn_addr[4]", "phy_trn_addr[5]", "phy_trn_addr[6]", "phy_trn_addr[7]"]
reason = "the training address is {rank, 4'b0000, lane}, so bits 7:4 are zero (interface section 2.5)"
