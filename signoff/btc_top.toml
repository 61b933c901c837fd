# Top sign-off

include = "signoff/btc_top.limits.toml"
design = "designs/btc_top.json"

[files]
synth = "build/btc_top/synth.v"
def = "build/btc_top/final.def"
gds = "build/btc_top/final.gds"

# Modes, the main one first
[[mode]]
name = "func_full"
sdc = ["sdc/btc_top/func_full.sdc"]

[[mode]]
name = "func_reduced"
sdc = ["sdc/btc_top/func_reduced.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["sdc/btc_top/scan_shift.sdc"]

# Channel partition
# It is hardened once and placed four times, and the top is timed by its Liberty views.
[[macro]]
name = "btc_channel"
lef = "build/btc_channel/abstract/btc_channel.lef"
gds = "build/btc_channel/final.gds"
lib = { slow = "build/btc_channel/abstract/btc_channel_SS.lib", typical = "build/btc_channel/abstract/btc_channel_TT.lib", fast = "build/btc_channel/abstract/btc_channel_FF.lib" }

# SRAM macros
# The kit gives their LEF and Liberty. The models are the project's own, because the kit's fakeregfile models have the wrong ports.
[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x21"
model = ["macros/fakeram7_64x21.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["macros/fakeregfile_32x46.sv"]

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.access_request*", "u_register_file.access_acknowledge*", "u_core_reset_sync.stages*"]
reason = "request, acknowledge and core reset state of the register port's four-phase handshake, each through a two-stage synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.access_write*", "u_register_port.access_address*", "u_register_port.access_data*", "u_register_file.access_read_data*", "u_register_file.access_error*"]
reason = "the access word and its answer, held still by the handshake and taken only after its synchronised request or acknowledge"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ch_rst_n"]
to = ["u_channel*.core_rst_n", "u_channel*.ch_rst_n"]
reason = "resets of the hardened partitions, which synchronise them in each of their own domains and are checked at their own level"

[[crossing]]
scheme = "other"
from = ["scan_lockup_*"]
to = ["u_channel*.scan_in"]
reason = "scan chain links from the top's lockup latches into the partitions, which scan_en keeps off every functional input outside shift"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
reason = "asynchronous resets, released through a synchroniser in each clock domain that they reach"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own registers are stitched into the partitions' chains after placement, and scan_en is 0 in functional use"

# Unread address bits
[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "the register port ignores the two low bits of the byte address, as the interface specifies"

# Lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches that the scan stitch puts where a chain passes from one clock tree to another"

# Power
# The top is fed where each of its M7 straps crosses the chip's M8 straps, which Integration notes, Power feed takes every 20 um. The points lie on the straps' centre lines.
[power]
macro_mw = { fakeregfile_128x64 = 1.5 }
sources.VDD = [
  ["M7", 3.104, 10.0], ["M7", 3.104, 30.0], ["M7", 3.104, 50.0], ["M7", 3.104, 70.0], ["M7", 3.104, 90.0], ["M7", 3.104, 110.0],
  ["M7", 13.904, 10.0], ["M7", 13.904, 30.0], ["M7", 13.904, 50.0], ["M7", 13.904, 70.0], ["M7", 13.904, 90.0], ["M7", 13.904, 110.0],
  ["M7", 24.704, 10.0], ["M7", 24.704, 30.0], ["M7", 24.704, 50.0], ["M7", 24.704, 70.0], ["M7", 24.704, 90.0], ["M7", 24.704, 110.0],
  ["M7", 35.504, 10.0], ["M7", 35.504, 30.0], ["M7", 35.504, 50.0], ["M7", 35.504, 70.0], ["M7", 35.504, 90.0], ["M7", 35.504, 110.0],
  ["M7", 46.304, 10.0], ["M7", 46.304, 30.0], ["M7", 46.304, 50.0], ["M7", 46.304, 70.0], ["M7", 46.304, 90.0], ["M7", 46.304, 110.0],
  ["M7", 57.104, 10.0], ["M7", 57.104, 30.0], ["M7", 57.104, 50.0], ["M7", 57.104, 70.0], ["M7", 57.104, 90.0], ["M7", 57.104, 110.0],
  ["M7", 67.904, 10.0], ["M7", 67.904, 30.0], ["M7", 67.904, 50.0], ["M7", 67.904, 70.0], ["M7", 67.904, 90.0], ["M7", 67.904, 110.0],
  ["M7", 78.704, 10.0], ["M7", 78.704, 30.0], ["M7", 78.704, 50.0], ["M7", 78.704, 70.0], ["M7", 78.704, 90.0], ["M7", 78.704, 110.0],
  ["M7", 89.504, 10.0], ["M7", 89.504, 30.0], ["M7", 89.504, 50.0], ["M7", 89.504, 70.0], ["M7", 89.504, 90.0], ["M7", 89.504, 110.0],
  ["M7", 100.304, 10.0], ["M7", 100.304, 30.0], ["M7", 100.304, 50.0], ["M7", 100.304, 70.0], ["M7", 100.304, 90.0], ["M7", 100.304, 110.0],
  ["M7", 111.104, 10.0], ["M7", 111.104, 30.0], ["M7", 111.104, 50.0], ["M7", 111.104, 70.0], ["M7", 111.104, 90.0], ["M7", 111.104, 110.0],
  ["M7", 121.904, 10.0], ["M7", 121.904, 30.0], ["M7", 121.904, 50.0], ["M7", 121.904, 70.0], ["M7", 121.904, 90.0], ["M7", 121.904, 110.0],
  ["M7", 132.704, 10.0], ["M7", 132.704, 30.0], ["M7", 132.704, 50.0], ["M7", 132.704, 70.0], ["M7", 132.704, 90.0], ["M7", 132.704, 110.0],
  ["M7", 143.504, 10.0], ["M7", 143.504, 30.0], ["M7", 143.504, 50.0], ["M7", 143.504, 70.0], ["M7", 143.504, 90.0], ["M7", 143.504, 110.0],
  ["M7", 154.304, 10.0], ["M7", 154.304, 30.0], ["M7", 154.304, 50.0], ["M7", 154.304, 70.0], ["M7", 154.304, 90.0], ["M7", 154.304, 110.0],
  ["M7", 165.104, 10.0], ["M7", 165.104, 30.0], ["M7", 165.104, 50.0], ["M7", 165.104, 70.0], ["M7", 165.104, 90.0], ["M7", 165.104, 110.0],
  ["M7", 175.904, 10.0], ["M7", 175.904, 30.0], ["M7", 175.904, 50.0], ["M7", 175.904, 70.0], ["M7", 175.904, 90.0], ["M7", 175.904, 110.0],
  ["M7", 186.704, 10.0], ["M7", 186.704, 30.0], ["M7", 186.704, 50.0], ["M7", 186.704, 70.0], ["M7", 186.704, 90.0], ["M7", 186.704, 110.0],
  ["M7", 197.504, 10.0], ["M7", 197.504, 30.0], ["M7", 197.504, 50.0], ["M7", 197.504, 70.0], ["M7", 197.504, 90.0], ["M7", 197.504, 110.0],
  ["M7", 208.304, 10.0], ["M7", 208.304, 30.0], ["M7", 208.304, 50.0], ["M7", 208.304, 70.0], ["M7", 208.304, 90.0], ["M7", 208.304, 110.0],
  ["M7", 219.104, 10.0], ["M7", 219.104, 30.0], ["M7", 219.104, 50.0], ["M7", 219.104, 70.0], ["M7", 219.104, 90.0], ["M7", 219.104, 110.0],
  ["M7", 229.904, 10.0], ["M7", 229.904, 30.0], ["M7", 229.904, 50.0], ["M7", 229.904, 70.0], ["M7", 229.904, 90.0], ["M7", 229.904, 110.0],
  ["M7", 240.704, 10.0], ["M7", 240.704, 30.0], ["M7", 240.704, 50.0], ["M7", 240.704, 70.0], ["M7", 240.704, 90.0], ["M7", 240.704, 110.0],
  ["M7", 251.504, 10.0], ["M7", 251.504, 30.0], ["M7", 251.504, 50.0], ["M7", 251.504, 70.0], ["M7", 251.504, 90.0], ["M7", 251.504, 110.0],
  ["M7", 262.304, 10.0], ["M7", 262.304, 30.0], ["M7", 262.304, 50.0], ["M7", 262.304, 70.0], ["M7", 262.304, 90.0], ["M7", 262.304, 110.0],
  ["M7", 273.104, 10.0], ["M7", 273.104, 30.0], ["M7", 273.104, 50.0], ["M7", 273.104, 70.0], ["M7", 273.104, 90.0], ["M7", 273.104, 110.0],
  ["M7", 283.904, 10.0], ["M7", 283.904, 30.0], ["M7", 283.904, 50.0], ["M7", 283.904, 70.0], ["M7", 283.904, 90.0], ["M7", 283.904, 110.0],
  ["M7", 294.704, 10.0], ["M7", 294.704, 30.0], ["M7", 294.704, 50.0], ["M7", 294.704, 70.0], ["M7", 294.704, 90.0], ["M7", 294.704, 110.0],
  ["M7", 305.504, 10.0], ["M7", 305.504, 30.0], ["M7", 305.504, 50.0], ["M7", 305.504, 70.0], ["M7", 305.504, 90.0], ["M7", 305.504, 110.0],
  ["M7", 316.304, 10.0], ["M7", 316.304, 30.0], ["M7", 316.304, 50.0], ["M7", 316.304, 70.0], ["M7", 316.304, 90.0], ["M7", 316.304, 110.0],
  ["M7", 327.104, 10.0], ["M7", 327.104, 30.0], ["M7", 327.104, 50.0], ["M7", 327.104, 70.0], ["M7", 327.104, 90.0], ["M7", 327.104, 110.0],
  ["M7", 337.904, 10.0], ["M7", 337.904, 30.0], ["M7", 337.904, 50.0], ["M7", 337.904, 70.0], ["M7", 337.904, 90.0], ["M7", 337.904, 110.0],
  ["M7", 348.704, 10.0], ["M7", 348.704, 30.0], ["M7", 348.704, 50.0], ["M7", 348.704, 70.0], ["M7", 348.704, 90.0], ["M7", 348.704, 110.0],
  ["M7", 359.504, 10.0], ["M7", 359.504, 30.0], ["M7", 359.504, 50.0], ["M7", 359.504, 70.0], ["M7", 359.504, 90.0], ["M7", 359.504, 110.0],
  ["M7", 370.304, 10.0], ["M7", 370.304, 30.0], ["M7", 370.304, 50.0], ["M7", 370.304, 70.0], ["M7", 370.304, 90.0], ["M7", 370.304, 110.0],
  ["M7", 381.104, 10.0], ["M7", 381.104, 30.0], ["M7", 381.104, 50.0], ["M7", 381.104, 70.0], ["M7", 381.104, 90.0], ["M7", 381.104, 110.0],
  ["M7", 391.904, 10.0], ["M7", 391.904, 30.0], ["M7", 391.904, 50.0], ["M7", 391.904, 70.0], ["M7", 391.904, 90.0], ["M7", 391.904, 110.0],
  ["M7", 402.704, 10.0], ["M7", 402.704, 30.0], ["M7", 402.704, 50.0], ["M7", 402.704, 70.0], ["M7", 402.704, 90.0], ["M7", 402.704, 110.0],
  ["M7", 413.504, 10.0], ["M7", 413.504, 30.0], ["M7", 413.504, 50.0], ["M7", 413.504, 70.0], ["M7", 413.504, 90.0], ["M7", 413.504, 110.0],
  ["M7", 424.304, 10.0], ["M7", 424.304, 30.0], ["M7", 424.304, 50.0], ["M7", 424.304, 70.0], ["M7", 424.304, 90.0], ["M7", 424.304, 110.0],
  ["M7", 435.104, 10.0], ["M7", 435.104, 30.0], ["M7", 435.104, 50.0], ["M7", 435.104, 70.0], ["M7", 435.104, 90.0], ["M7", 435.104, 110.0],
  ["M7", 445.904, 10.0], ["M7", 445.904, 30.0], ["M7", 445.904, 50.0], ["M7", 445.904, 70.0], ["M7", 445.904, 90.0], ["M7", 445.904, 110.0],
  ["M7", 456.704, 10.0], ["M7", 456.704, 30.0], ["M7", 456.704, 50.0], ["M7", 456.704, 70.0], ["M7", 456.704, 90.0], ["M7", 456.704, 110.0],
  ["M7", 467.504, 10.0], ["M7", 467.504, 30.0], ["M7", 467.504, 50.0], ["M7", 467.504, 70.0], ["M7", 467.504, 90.0], ["M7", 467.504, 110.0],
  ["M7", 478.304, 10.0], ["M7", 478.304, 30.0], ["M7", 478.304, 50.0], ["M7", 478.304, 70.0], ["M7", 478.304, 90.0], ["M7", 478.304, 110.0],
  ["M7", 489.104, 10.0], ["M7", 489.104, 30.0], ["M7", 489.104, 50.0], ["M7", 489.104, 70.0], ["M7", 489.104, 90.0], ["M7", 489.104, 110.0],
  ["M7", 499.904, 10.0], ["M7", 499.904, 30.0], ["M7", 499.904, 50.0], ["M7", 499.904, 70.0], ["M7", 499.904, 90.0], ["M7", 499.904, 110.0],
  ["M7", 510.704, 10.0], ["M7", 510.704, 30.0], ["M7", 510.704, 50.0], ["M7", 510.704, 70.0], ["M7", 510.704, 90.0], ["M7", 510.704, 110.0],
  ["M7", 521.504, 10.0], ["M7", 521.504, 30.0], ["M7", 521.504, 50.0], ["M7", 521.504, 70.0], ["M7", 521.504, 90.0], ["M7", 521.504, 110.0],
  ["M7", 532.304, 10.0], ["M7", 532.304, 30.0], ["M7", 532.304, 50.0], ["M7", 532.304, 70.0], ["M7", 532.304, 90.0], ["M7", 532.304, 110.0],
  ["M7", 543.104, 10.0], ["M7", 543.104, 30.0], ["M7", 543.104, 50.0], ["M7", 543.104, 70.0], ["M7", 543.104, 90.0], ["M7", 543.104, 110.0],
  ["M7", 553.904, 10.0], ["M7", 553.904, 30.0], ["M7", 553.904, 50.0], ["M7", 553.904, 70.0], ["M7", 553.904, 90.0], ["M7", 553.904, 110.0],
]
sources.VSS = [
  ["M7", 2.432, 10.0], ["M7", 2.432, 30.0], ["M7", 2.432, 50.0], ["M7", 2.432, 70.0], ["M7", 2.432, 90.0], ["M7", 2.432, 110.0],
  ["M7", 13.232, 10.0], ["M7", 13.232, 30.0], ["M7", 13.232, 50.0], ["M7", 13.232, 70.0], ["M7", 13.232, 90.0], ["M7", 13.232, 110.0],
  ["M7", 24.032, 10.0], ["M7", 24.032, 30.0], ["M7", 24.032, 50.0], ["M7", 24.032, 70.0], ["M7", 24.032, 90.0], ["M7", 24.032, 110.0],
  ["M7", 34.832, 10.0], ["M7", 34.832, 30.0], ["M7", 34.832, 50.0], ["M7", 34.832, 70.0], ["M7", 34.832, 90.0], ["M7", 34.832, 110.0],
  ["M7", 45.632, 10.0], ["M7", 45.632, 30.0], ["M7", 45.632, 50.0], ["M7", 45.632, 70.0], ["M7", 45.632, 90.0], ["M7", 45.632, 110.0],
  ["M7", 56.432, 10.0], ["M7", 56.432, 30.0], ["M7", 56.432, 50.0], ["M7", 56.432, 70.0], ["M7", 56.432, 90.0], ["M7", 56.432, 110.0],
  ["M7", 67.232, 10.0], ["M7", 67.232, 30.0], ["M7", 67.232, 50.0], ["M7", 67.232, 70.0], ["M7", 67.232, 90.0], ["M7", 67.232, 110.0],
  ["M7", 78.032, 10.0], ["M7", 78.032, 30.0], ["M7", 78.032, 50.0], ["M7", 78.032, 70.0], ["M7", 78.032, 90.0], ["M7", 78.032, 110.0],
  ["M7", 88.832, 10.0], ["M7", 88.832, 30.0], ["M7", 88.832, 50.0], ["M7", 88.832, 70.0], ["M7", 88.832, 90.0], ["M7", 88.832, 110.0],
  ["M7", 99.632, 10.0], ["M7", 99.632, 30.0], ["M7", 99.632, 50.0], ["M7", 99.632, 70.0], ["M7", 99.632, 90.0], ["M7", 99.632, 110.0],
  ["M7", 110.432, 10.0], ["M7", 110.432, 30.0], ["M7", 110.432, 50.0], ["M7", 110.432, 70.0], ["M7", 110.432, 90.0], ["M7", 110.432, 110.0],
  ["M7", 121.232, 10.0], ["M7", 121.232, 30.0], ["M7", 121.232, 50.0], ["M7", 121.232, 70.0], ["M7", 121.232, 90.0], ["M7", 121.232, 110.0],
  ["M7", 132.032, 10.0], ["M7", 132.032, 30.0], ["M7", 132.032, 50.0], ["M7", 132.032, 70.0], ["M7", 132.032, 90.0], ["M7", 132.032, 110.0],
  ["M7", 142.832, 10.0], ["M7", 142.832, 30.0], ["M7", 142.832, 50.0], ["M7", 142.832, 70.0], ["M7", 142.832, 90.0], ["M7", 142.832, 110.0],
  ["M7", 153.632, 10.0], ["M7", 153.632, 30.0], ["M7", 153.632, 50.0], ["M7", 153.632, 70.0], ["M7", 153.632, 90.0], ["M7", 153.632, 110.0],
  ["M7", 164.432, 10.0], ["M7", 164.432, 30.0], ["M7", 164.432, 50.0], ["M7", 164.432, 70.0], ["M7", 164.432, 90.0], ["M7", 164.432, 110.0],
  ["M7", 175.232, 10.0], ["M7", 175.232, 30.0], ["M7", 175.232, 50.0], ["M7", 175.232, 70.0], ["M7", 175.232, 90.0], ["M7", 175.232, 110.0],
  ["M7", 186.032, 10.0], ["M7", 186.032, 30.0], ["M7", 186.032, 50.0], ["M7", 186.032, 70.0], ["M7", 186.032, 90.0], ["M7", 186.032, 110.0],
  ["M7", 196.832, 10.0], ["M7", 196.832, 30.0], ["M7", 196.832, 50.0], ["M7", 196.832, 70.0], ["M7", 196.832, 90.0], ["M7", 196.832, 110.0],
  ["M7", 207.632, 10.0], ["M7", 207.632, 30.0], ["M7", 207.632, 50.0], ["M7", 207.632, 70.0], ["M7", 207.632, 90.0], ["M7", 207.632, 110.0],
  ["M7", 218.432, 10.0], ["M7", 218.432, 30.0], ["M7", 218.432, 50.0], ["M7", 218.432, 70.0], ["M7", 218.432, 90.0], ["M7", 218.432, 110.0],
  ["M7", 229.232, 10.0], ["M7", 229.232, 30.0], ["M7", 229.232, 50.0], ["M7", 229.232, 70.0], ["M7", 229.232, 90.0], ["M7", 229.232, 110.0],
  ["M7", 240.032, 10.0], ["M7", 240.032, 30.0], ["M7", 240.032, 50.0], ["M7", 240.032, 70.0], ["M7", 240.032, 90.0], ["M7", 240.032, 110.0],
  ["M7", 250.832, 10.0], ["M7", 250.832, 30.0], ["M7", 250.832, 50.0], ["M7", 250.832, 70.0], ["M7", 250.832, 90.0], ["M7", 250.832, 110.0],
  ["M7", 261.632, 10.0], ["M7", 261.632, 30.0], ["M7", 261.632, 50.0], ["M7", 261.632, 70.0], ["M7", 261.632, 90.0], ["M7", 261.632, 110.0],
  ["M7", 272.432, 10.0], ["M7", 272.432, 30.0], ["M7", 272.432, 50.0], ["M7", 272.432, 70.0], ["M7", 272.432, 90.0], ["M7", 272.432, 110.0],
  ["M7", 283.232, 10.0], ["M7", 283.232, 30.0], ["M7", 283.232, 50.0], ["M7", 283.232, 70.0], ["M7", 283.232, 90.0], ["M7", 283.232, 110.0],
  ["M7", 294.032, 10.0], ["M7", 294.032, 30.0], ["M7", 294.032, 50.0], ["M7", 294.032, 70.0], ["M7", 294.032, 90.0], ["M7", 294.032, 110.0],
  ["M7", 304.832, 10.0], ["M7", 304.832, 30.0], ["M7", 304.832, 50.0], ["M7", 304.832, 70.0], ["M7", 304.832, 90.0], ["M7", 304.832, 110.0],
  ["M7", 315.632, 10.0], ["M7", 315.632, 30.0], ["M7", 315.632, 50.0], ["M7", 315.632, 70.0], ["M7", 315.632, 90.0], ["M7", 315.632, 110.0],
  ["M7", 326.432, 10.0], ["M7", 326.432, 30.0], ["M7", 326.432, 50.0], ["M7", 326.432, 70.0], ["M7", 326.432, 90.0], ["M7", 326.432, 110.0],
  ["M7", 337.232, 10.0], ["M7", 337.232, 30.0], ["M7", 337.232, 50.0], ["M7", 337.232, 70.0], ["M7", 337.232, 90.0], ["M7", 337.232, 110.0],
  ["M7", 348.032, 10.0], ["M7", 348.032, 30.0], ["M7", 348.032, 50.0], ["M7", 348.032, 70.0], ["M7", 348.032, 90.0], ["M7", 348.032, 110.0],
  ["M7", 358.832, 10.0], ["M7", 358.832, 30.0], ["M7", 358.832, 50.0], ["M7", 358.832, 70.0], ["M7", 358.832, 90.0], ["M7", 358.832, 110.0],
  ["M7", 369.632, 10.0], ["M7", 369.632, 30.0], ["M7", 369.632, 50.0], ["M7", 369.632, 70.0], ["M7", 369.632, 90.0], ["M7", 369.632, 110.0],
  ["M7", 380.432, 10.0], ["M7", 380.432, 30.0], ["M7", 380.432, 50.0], ["M7", 380.432, 70.0], ["M7", 380.432, 90.0], ["M7", 380.432, 110.0],
  ["M7", 391.232, 10.0], ["M7", 391.232, 30.0], ["M7", 391.232, 50.0], ["M7", 391.232, 70.0], ["M7", 391.232, 90.0], ["M7", 391.232, 110.0],
  ["M7", 402.032, 10.0], ["M7", 402.032, 30.0], ["M7", 402.032, 50.0], ["M7", 402.032, 70.0], ["M7", 402.032, 90.0], ["M7", 402.032, 110.0],
  ["M7", 412.832, 10.0], ["M7", 412.832, 30.0], ["M7", 412.832, 50.0], ["M7", 412.832, 70.0], ["M7", 412.832, 90.0], ["M7", 412.832, 110.0],
  ["M7", 423.632, 10.0], ["M7", 423.632, 30.0], ["M7", 423.632, 50.0], ["M7", 423.632, 70.0], ["M7", 423.632, 90.0], ["M7", 423.632, 110.0],
  ["M7", 434.432, 10.0], ["M7", 434.432, 30.0], ["M7", 434.432, 50.0], ["M7", 434.432, 70.0], ["M7", 434.432, 90.0], ["M7", 434.432, 110.0],
  ["M7", 445.232, 10.0], ["M7", 445.232, 30.0], ["M7", 445.232, 50.0], ["M7", 445.232, 70.0], ["M7", 445.232, 90.0], ["M7", 445.232, 110.0],
  ["M7", 456.032, 10.0], ["M7", 456.032, 30.0], ["M7", 456.032, 50.0], ["M7", 456.032, 70.0], ["M7", 456.032, 90.0], ["M7", 456.032, 110.0],
  ["M7", 466.832, 10.0], ["M7", 466.832, 30.0], ["M7", 466.832, 50.0], ["M7", 466.832, 70.0], ["M7", 466.832, 90.0], ["M7", 466.832, 110.0],
  ["M7", 477.632, 10.0], ["M7", 477.632, 30.0], ["M7", 477.632, 50.0], ["M7", 477.632, 70.0], ["M7", 477.632, 90.0], ["M7", 477.632, 110.0],
  ["M7", 488.432, 10.0], ["M7", 488.432, 30.0], ["M7", 488.432, 50.0], ["M7", 488.432, 70.0], ["M7", 488.432, 90.0], ["M7", 488.432, 110.0],
  ["M7", 499.232, 10.0], ["M7", 499.232, 30.0], ["M7", 499.232, 50.0], ["M7", 499.232, 70.0], ["M7", 499.232, 90.0], ["M7", 499.232, 110.0],
  ["M7", 510.032, 10.0], ["M7", 510.032, 30.0], ["M7", 510.032, 50.0], ["M7", 510.032, 70.0], ["M7", 510.032, 90.0], ["M7", 510.032, 110.0],
  ["M7", 520.832, 10.0], ["M7", 520.832, 30.0], ["M7", 520.832, 50.0], ["M7", 520.832, 70.0], ["M7", 520.832, 90.0], ["M7", 520.832, 110.0],
  ["M7", 531.632, 10.0], ["M7", 531.632, 30.0], ["M7", 531.632, 50.0], ["M7", 531.632, 70.0], ["M7", 531.632, 90.0], ["M7", 531.632, 110.0],
  ["M7", 542.432, 10.0], ["M7", 542.432, 30.0], ["M7", 542.432, 50.0], ["M7", 542.432, 70.0], ["M7", 542.432, 90.0], ["M7", 542.432, 110.0],
  ["M7", 553.232, 10.0], ["M7", 553.232, 30.0], ["M7", 553.232, 50.0], ["M7", 553.232, 70.0], ["M7", 553.232, 90.0], ["M7", 553.232, 110.0],
]
