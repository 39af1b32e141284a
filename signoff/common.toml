# Entries shared by both revisions: macros, modes, inserted scan, crossings

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL ties scan_out low"

# Both resets enter a three-flop synchronizer without reset in their own domain, for assertion and release. The
# second and third stages together give the synchronous clear of the port and SRAM-pin flops, the third the
# asynchronous clear of the rest.
[[crossing]]
scheme = "other"
from = ["rst_servo_n", "rst_reg_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers so that the pins hold the resets during scan; each pin then drives its domain's asynchronous clears and the synchronous clear of the port and SRAM-pin flops directly"

[[crossing]]
scheme = "reset"
from = ["rst_servo_n", "rst_reg_n"]
modes = ["func"]
stages = 2
reason = "outside pins, asynchronous to both clocks; each reaches only the first flop of its own domain's reset synchronizer, whose second flop is the first to feed logic"

# Request, acknowledge and reset levels of the register port
[[crossing]]
scheme = "synchroniser"
from = ["u_regport.xreq"]
gated_by = ["u_regfile.reg_resetting_sync"]
reason = "request level from clk_reg; the synchronized register-side reset clears it"

[[crossing]]
scheme = "synchroniser"
from = ["u_regfile.xack", "u_regfile.servo_resetting"]
gated_by = ["u_regport.servo_resetting_sync"]
reason = "acknowledge and reset levels from clk_servo; the synchronized servo reset clears the acknowledge"

[[crossing]]
scheme = "synchroniser"
from = ["u_regport.resetting_q[1]"]
reason = "register-side reset level into clk_servo; the flop drives the port reg_resetting"

# Held words, stable while the synchronized level that qualifies them is seen
[[crossing]]
scheme = "qualified"
from = ["u_regport.hold_write", "u_regport.hold_addr", "u_regport.hold_wdata"]
reason = "held from capture until the acknowledge returns; copied on the servo side when the synchronized request starts the access"

[[crossing]]
scheme = "qualified"
from = ["u_regfile.rsp_rdata"]
reason = "held from before the acknowledge rises until the next access; taken into reg_rdata when the synchronized acknowledge completes the access"

# Lockup latches on the scan chains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a scan chain passes from one clock-gate branch to another through a latch open while the launching branch's clock is low, so that skew between the branches cannot break shift hold"

# Byte address bits that the register map ignores
[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "the register port takes byte addresses of 32-bit words, so bits 1 and 0 are ignored (interface, Ports)"

# The kit's extra DRC rules take over an hour on a die of this size, and the release bar leaves them out above
# 10,000 cells, so regular runs leave them out too.
[decks]
extra_rules = false
