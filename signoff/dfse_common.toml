# =============================================================================
# dfse_common.toml
# Modes, macros, scan, crossings and power of every dfse layout
# =============================================================================

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/dfse.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dfse.sdc"]

# -----------------------------------------------------------------------------
# SRAM macros
# -----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped to scan flops after the floorplan and stitched into nine chains after global placement"

# -----------------------------------------------------------------------------
# Structure
# -----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["paddr[0]", "paddr[1]",
           "pwdata[8]", "pwdata[9]", "pwdata[10]", "pwdata[11]", "pwdata[12]", "pwdata[13]",
           "pwdata[14]", "pwdata[15]", "pwdata[16]", "pwdata[17]", "pwdata[18]", "pwdata[19]",
           "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]", "pwdata[24]", "pwdata[25]",
           "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "the APB slave decodes word addresses and every register holds 8 bits, so the byte address and the upper write data are ignored"

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["func"]
reason = "asynchronous resets, asserted at once and released through the reset synchronizers of each domain"

[[crossing]]
scheme = "other"
from   = ["rst_n", "presetn"]
modes  = ["shift"]
reason = "shift mode runs with both resets released, and the first two stages of each reset synchronizer stay out of the chains"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc.config_request*", "u_cdc.config_acknowledge*"]
reason = "configuration write request into clk and its acknowledge back into pclk, each a level held until answered"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc.event_request*", "u_cdc.event_acknowledge*"]
reason = "status event request into pclk and its acknowledge back into clk, each a level held until answered"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc.held_port_enable*", "u_cdc.held_restart*"]
reason = "configuration words held in pclk from the request until the acknowledge, loaded in clk under the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc.held_events*"]
reason = "event bits held in clk from the request until the acknowledge, read in pclk under the synchronized request"

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------

# Feed points on the M9 straps under the 16 um bumps, five along each bump,
# for the outline of 198.969 x 125.856 um (each rail every 50 um, the rails
# staggered by 25 um).
[power]
mode = "func"
sources.VDD = [
  ["M9", 36.200, 31.910],
  ["M9", 36.200, 34.910],
  ["M9", 36.200, 37.910],
  ["M9", 36.200, 40.910],
  ["M9", 36.200, 43.910],
  ["M9", 36.200, 81.910],
  ["M9", 36.200, 84.910],
  ["M9", 36.200, 87.910],
  ["M9", 36.200, 90.910],
  ["M9", 36.200, 93.910],
  ["M9", 86.200, 31.910],
  ["M9", 86.200, 34.910],
  ["M9", 86.200, 37.910],
  ["M9", 86.200, 40.910],
  ["M9", 86.200, 43.910],
  ["M9", 86.200, 81.910],
  ["M9", 86.200, 84.910],
  ["M9", 86.200, 87.910],
  ["M9", 86.200, 90.910],
  ["M9", 86.200, 93.910],
  ["M9", 136.200, 31.910],
  ["M9", 136.200, 34.910],
  ["M9", 136.200, 37.910],
  ["M9", 136.200, 40.910],
  ["M9", 136.200, 43.910],
  ["M9", 136.200, 81.910],
  ["M9", 136.200, 84.910],
  ["M9", 136.200, 87.910],
  ["M9", 136.200, 90.910],
  ["M9", 136.200, 93.910],
  ["M9", 186.200, 31.910],
  ["M9", 186.200, 34.910],
  ["M9", 186.200, 37.910],
  ["M9", 186.200, 40.910],
  ["M9", 186.200, 43.910],
  ["M9", 186.200, 81.910],
  ["M9", 186.200, 84.910],
  ["M9", 186.200, 87.910],
  ["M9", 186.200, 90.910],
  ["M9", 186.200, 93.910],
]
sources.VSS = [
  ["M9", 11.200, 6.910],
  ["M9", 11.200, 9.910],
  ["M9", 11.200, 12.910],
  ["M9", 11.200, 15.910],
  ["M9", 11.200, 18.910],
  ["M9", 11.200, 56.910],
  ["M9", 11.200, 59.910],
  ["M9", 11.200, 62.910],
  ["M9", 11.200, 65.910],
  ["M9", 11.200, 68.910],
  ["M9", 11.200, 106.910],
  ["M9", 11.200, 109.910],
  ["M9", 11.200, 112.910],
  ["M9", 11.200, 115.910],
  ["M9", 11.200, 118.910],
  ["M9", 61.200, 6.910],
  ["M9", 61.200, 9.910],
  ["M9", 61.200, 12.910],
  ["M9", 61.200, 15.910],
  ["M9", 61.200, 18.910],
  ["M9", 61.200, 56.910],
  ["M9", 61.200, 59.910],
  ["M9", 61.200, 62.910],
  ["M9", 61.200, 65.910],
  ["M9", 61.200, 68.910],
  ["M9", 61.200, 106.910],
  ["M9", 61.200, 109.910],
  ["M9", 61.200, 112.910],
  ["M9", 61.200, 115.910],
  ["M9", 61.200, 118.910],
  ["M9", 111.200, 6.910],
  ["M9", 111.200, 9.910],
  ["M9", 111.200, 12.910],
  ["M9", 111.200, 15.910],
  ["M9", 111.200, 18.910],
  ["M9", 111.200, 56.910],
  ["M9", 111.200, 59.910],
  ["M9", 111.200, 62.910],
  ["M9", 111.200, 65.910],
  ["M9", 111.200, 68.910],
  ["M9", 111.200, 106.910],
  ["M9", 111.200, 109.910],
  ["M9", 111.200, 112.910],
  ["M9", 111.200, 115.910],
  ["M9", 111.200, 118.910],
  ["M9", 161.200, 6.910],
  ["M9", 161.200, 9.910],
  ["M9", 161.200, 12.910],
  ["M9", 161.200, 15.910],
  ["M9", 161.200, 18.910],
  ["M9", 161.200, 56.910],
  ["M9", 161.200, 59.910],
  ["M9", 161.200, 62.910],
  ["M9", 161.200, 65.910],
  ["M9", 161.200, 68.910],
  ["M9", 161.200, 106.910],
  ["M9", 161.200, 109.910],
  ["M9", 161.200, 112.910],
  ["M9", 161.200, 115.910],
  ["M9", 161.200, 118.910],
]
