# Danville-RCFE sign-off settings of every configuration
# The speed grade's file (signoff/grade_*.toml) names the grade, whose
# constraint file each mode reads first.

[[mode]]
name = "func"
sdc = ["constraints/grade_$grade.sdc", "constraints/rcfe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grade_$grade.sdc", "constraints/rcfe_shift.sdc"]

# Own behavioural models: the kit's register-file model has other ports
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

# Scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement after synthesis, and scan_en only opens clock gates in the RTL"

# Main reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "asynchronous reset pin, released through the two-flop synchronizer"

# Response codes and reserved result bits
[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]", "servo_result[16]", "servo_result[17]", "servo_result[18]", "servo_result[19]", "servo_result[20]", "servo_result[21]", "servo_result[22]", "servo_result[23]"]
reason = "the port answers only OKAY (00) and SLVERR (10), and bits 23:16 of every servo result word are reserved as zero"

# Byte address bits below the word
[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]"]
reason = "every register and window word is 32 bits wide and word-aligned, and axi_wstrb selects the bytes"
