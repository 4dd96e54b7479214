# MACROS
# The platform's models of the 128x64 macros are empty or have the wrong ports, so all three use our own.
[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[2]", "apb_pwdata[3]", "apb_pwdata[7]", "apb_pwdata[14]",
         "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]",
         "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]",
         "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the APB slave decodes apb_paddr[11:2], and the writable fields (CONFIG bits 0, 1, 4 to 6 and 8 to 13, ERROR bit 0) leave the other write data bits unread"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset pin is synchronized into its own domain by two flip-flops, and the reset is registered once more behind them so that the ready outputs can be cleared one edge earlier from the second stage"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "scan mode bypasses both reset synchronizers, so the tester drives the pins as synchronous resets"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.cfg_req", "u_apb_regs.err_ack", "u_apb_regs.link_down", "u_cfg_core.cfg_ack", "u_cfg_core.cfg_want",
        "u_cfg_core.err_req", "u_cfg_core.link_echo"]
reason = "four-phase request and acknowledge levels and the link level and its echo, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.cfg_word"]
reason = "held on pclk while the request is up, and taken by the core only after its synchronized request"
