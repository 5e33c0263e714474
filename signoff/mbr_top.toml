include = "signoff/mbr_top.limits.toml"
design = "designs/mbr_top.json"

[files]
synth = "build/mbr_top/synth/synth.v"
def = "build/mbr_top/final/final.def"
gds = "build/mbr_top/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mbr_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mbr_top_shift.sdc"]

# ports that the specification's port list leaves out, as the constraints time them: the
# scan chains at the functional budget, the drivers and loads of clocks, resets and scan
# controls, and in the shift mode the tester's 4 ns on every port
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.560]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# the hardened slice, four copies, timed by its views of the routed layout
[[macro]]
name = "mbr_slice"
lef = "build/mbr_slice/views/mbr_slice.lef"
gds = "build/mbr_slice/final/final.gds"
lib = { slow = "build/mbr_slice/views/mbr_slice_SS.lib", typical = "build/mbr_slice/views/mbr_slice_TT.lib", fast = "build/mbr_slice/views/mbr_slice_FF.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]
lib = { slow = "build/sram/fakeram_256x64.lib", typical = "build/sram/fakeram_256x64.lib", fast = "build/sram/fakeram_256x64.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]
lib = { slow = "build/sram/fakeregfile_128x64.lib", typical = "build/sram/fakeregfile_128x64.lib", fast = "build/sram/fakeregfile_128x64.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_rst_n"]
modes = ["func"]
reason = "asynchronous resets, released through two-stage synchronizers"

# apb bridge handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_apb.acknowledge"]
reason = "request and acknowledge flags of the four-phase handshake, each into a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset.core_ready"]
reason = "level that tells the bridge the core domain is out of reset, into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.request_write", "u_apb.request_address", "u_apb.request_wdata"]
to = ["u_apb.access_write", "u_apb.access_address", "u_apb.access_wdata"]
reason = "held from the request until the acknowledge returns, and loaded on the synchronized request's rising edge"

[[crossing]]
scheme = "qualified"
from = ["u_registers.read_data"]
to = ["u_apb.apb_prdata"]
reason = "held while the acknowledge is high, and loaded once the synchronized acknowledge is seen"

# unread inputs
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "registers are word aligned and at most 16 bits wide, so the byte offset and the upper write data are not used"

# feed points under the bumps, two on each M9 strap that a 16 um pad covers; written by
# flow/mbr_top/bumps.tcl ('make bumps', build/mbr_top/floorplan/power_sources.toml) and copied here
[power]
sources.VSS = [
    ["M9", 25.313, 17.660],
    ["M9", 25.313, 21.660],
    ["M9", 25.313, 25.660],
    ["M9", 25.313, 29.660],
    ["M9", 15.463, 17.660],
    ["M9", 15.463, 21.660],
    ["M9", 15.463, 25.660],
    ["M9", 15.463, 29.660],
    ["M9", 75.313, 17.660],
    ["M9", 75.313, 21.660],
    ["M9", 75.313, 25.660],
    ["M9", 75.313, 29.660],
    ["M9", 65.463, 17.660],
    ["M9", 65.463, 21.660],
    ["M9", 65.463, 25.660],
    ["M9", 65.463, 29.660],
    ["M9", 125.313, 17.660],
    ["M9", 125.313, 21.660],
    ["M9", 125.313, 25.660],
    ["M9", 125.313, 29.660],
    ["M9", 115.463, 17.660],
    ["M9", 115.463, 21.660],
    ["M9", 115.463, 25.660],
    ["M9", 115.463, 29.660],
    ["M9", 175.313, 17.660],
    ["M9", 175.313, 21.660],
    ["M9", 175.313, 25.660],
    ["M9", 175.313, 29.660],
    ["M9", 165.463, 17.660],
    ["M9", 165.463, 21.660],
    ["M9", 165.463, 25.660],
    ["M9", 165.463, 29.660],
    ["M9", 225.313, 17.660],
    ["M9", 225.313, 21.660],
    ["M9", 225.313, 25.660],
    ["M9", 225.313, 29.660],
    ["M9", 215.463, 17.660],
    ["M9", 215.463, 21.660],
    ["M9", 215.463, 25.660],
    ["M9", 215.463, 29.660],
    ["M9", 25.313, 67.660],
    ["M9", 25.313, 71.660],
    ["M9", 25.313, 75.660],
    ["M9", 25.313, 79.660],
    ["M9", 15.463, 67.660],
    ["M9", 15.463, 71.660],
    ["M9", 15.463, 75.660],
    ["M9", 15.463, 79.660],
    ["M9", 75.313, 67.660],
    ["M9", 75.313, 71.660],
    ["M9", 75.313, 75.660],
    ["M9", 75.313, 79.660],
    ["M9", 65.463, 67.660],
    ["M9", 65.463, 71.660],
    ["M9", 65.463, 75.660],
    ["M9", 65.463, 79.660],
    ["M9", 125.313, 67.660],
    ["M9", 125.313, 71.660],
    ["M9", 125.313, 75.660],
    ["M9", 125.313, 79.660],
    ["M9", 115.463, 67.660],
    ["M9", 115.463, 71.660],
    ["M9", 115.463, 75.660],
    ["M9", 115.463, 79.660],
    ["M9", 175.313, 67.660],
    ["M9", 175.313, 71.660],
    ["M9", 175.313, 75.660],
    ["M9", 175.313, 79.660],
    ["M9", 165.463, 67.660],
    ["M9", 165.463, 71.660],
    ["M9", 165.463, 75.660],
    ["M9", 165.463, 79.660],
    ["M9", 225.313, 67.660],
    ["M9", 225.313, 71.660],
    ["M9", 225.313, 75.660],
    ["M9", 225.313, 79.660],
    ["M9", 215.463, 67.660],
    ["M9", 215.463, 71.660],
    ["M9", 215.463, 75.660],
    ["M9", 215.463, 79.660],
    ["M9", 25.313, 117.660],
    ["M9", 25.313, 121.660],
    ["M9", 25.313, 125.660],
    ["M9", 25.313, 129.660],
    ["M9", 15.463, 117.660],
    ["M9", 15.463, 121.660],
    ["M9", 15.463, 125.660],
    ["M9", 15.463, 129.660],
    ["M9", 75.313, 117.660],
    ["M9", 75.313, 121.660],
    ["M9", 75.313, 125.660],
    ["M9", 75.313, 129.660],
    ["M9", 65.463, 117.660],
    ["M9", 65.463, 121.660],
    ["M9", 65.463, 125.660],
    ["M9", 65.463, 129.660],
    ["M9", 125.313, 117.660],
    ["M9", 125.313, 121.660],
    ["M9", 125.313, 125.660],
    ["M9", 125.313, 129.660],
    ["M9", 115.463, 117.660],
    ["M9", 115.463, 121.660],
    ["M9", 115.463, 125.660],
    ["M9", 115.463, 129.660],
    ["M9", 175.313, 117.660],
    ["M9", 175.313, 121.660],
    ["M9", 175.313, 125.660],
    ["M9", 175.313, 129.660],
    ["M9", 165.463, 117.660],
    ["M9", 165.463, 121.660],
    ["M9", 165.463, 125.660],
    ["M9", 165.463, 129.660],
    ["M9", 225.313, 117.660],
    ["M9", 225.313, 121.660],
    ["M9", 225.313, 125.660],
    ["M9", 225.313, 129.660],
    ["M9", 215.463, 117.660],
    ["M9", 215.463, 121.660],
    ["M9", 215.463, 125.660],
    ["M9", 215.463, 129.660],
    ["M9", 25.313, 167.660],
    ["M9", 25.313, 171.660],
    ["M9", 25.313, 175.660],
    ["M9", 25.313, 179.660],
    ["M9", 15.463, 167.660],
    ["M9", 15.463, 171.660],
    ["M9", 15.463, 175.660],
    ["M9", 15.463, 179.660],
    ["M9", 75.313, 167.660],
    ["M9", 75.313, 171.660],
    ["M9", 75.313, 175.660],
    ["M9", 75.313, 179.660],
    ["M9", 65.463, 167.660],
    ["M9", 65.463, 171.660],
    ["M9", 65.463, 175.660],
    ["M9", 65.463, 179.660],
    ["M9", 125.313, 167.660],
    ["M9", 125.313, 171.660],
    ["M9", 125.313, 175.660],
    ["M9", 125.313, 179.660],
    ["M9", 115.463, 167.660],
    ["M9", 115.463, 171.660],
    ["M9", 115.463, 175.660],
    ["M9", 115.463, 179.660],
    ["M9", 175.313, 167.660],
    ["M9", 175.313, 171.660],
    ["M9", 175.313, 175.660],
    ["M9", 175.313, 179.660],
    ["M9", 165.463, 167.660],
    ["M9", 165.463, 171.660],
    ["M9", 165.463, 175.660],
    ["M9", 165.463, 179.660],
    ["M9", 225.313, 167.660],
    ["M9", 225.313, 171.660],
    ["M9", 225.313, 175.660],
    ["M9", 225.313, 179.660],
    ["M9", 215.463, 167.660],
    ["M9", 215.463, 171.660],
    ["M9", 215.463, 175.660],
    ["M9", 215.463, 179.660],
    ["M9", 25.313, 217.660],
    ["M9", 25.313, 221.660],
    ["M9", 25.313, 225.660],
    ["M9", 25.313, 229.660],
    ["M9", 15.463, 217.660],
    ["M9", 15.463, 221.660],
    ["M9", 15.463, 225.660],
    ["M9", 15.463, 229.660],
    ["M9", 75.313, 217.660],
    ["M9", 75.313, 221.660],
    ["M9", 75.313, 225.660],
    ["M9", 75.313, 229.660],
    ["M9", 65.463, 217.660],
    ["M9", 65.463, 221.660],
    ["M9", 65.463, 225.660],
    ["M9", 65.463, 229.660],
    ["M9", 125.313, 217.660],
    ["M9", 125.313, 221.660],
    ["M9", 125.313, 225.660],
    ["M9", 125.313, 229.660],
    ["M9", 115.463, 217.660],
    ["M9", 115.463, 221.660],
    ["M9", 115.463, 225.660],
    ["M9", 115.463, 229.660],
    ["M9", 175.313, 217.660],
    ["M9", 175.313, 221.660],
    ["M9", 175.313, 225.660],
    ["M9", 175.313, 229.660],
    ["M9", 165.463, 217.660],
    ["M9", 165.463, 221.660],
    ["M9", 165.463, 225.660],
    ["M9", 165.463, 229.660],
    ["M9", 225.313, 217.660],
    ["M9", 225.313, 221.660],
    ["M9", 225.313, 225.660],
    ["M9", 225.313, 229.660],
    ["M9", 215.463, 217.660],
    ["M9", 215.463, 221.660],
    ["M9", 215.463, 225.660],
    ["M9", 215.463, 229.660],
]
sources.VDD = [
    ["M9", 20.463, 42.660],
    ["M9", 20.463, 46.660],
    ["M9", 20.463, 50.660],
    ["M9", 20.463, 54.660],
    ["M9", 10.613, 42.660],
    ["M9", 10.613, 46.660],
    ["M9", 10.613, 50.660],
    ["M9", 10.613, 54.660],
    ["M9", 70.463, 42.660],
    ["M9", 70.463, 46.660],
    ["M9", 70.463, 50.660],
    ["M9", 70.463, 54.660],
    ["M9", 60.613, 42.660],
    ["M9", 60.613, 46.660],
    ["M9", 60.613, 50.660],
    ["M9", 60.613, 54.660],
    ["M9", 120.463, 42.660],
    ["M9", 120.463, 46.660],
    ["M9", 120.463, 50.660],
    ["M9", 120.463, 54.660],
    ["M9", 110.613, 42.660],
    ["M9", 110.613, 46.660],
    ["M9", 110.613, 50.660],
    ["M9", 110.613, 54.660],
    ["M9", 170.463, 42.660],
    ["M9", 170.463, 46.660],
    ["M9", 170.463, 50.660],
    ["M9", 170.463, 54.660],
    ["M9", 160.613, 42.660],
    ["M9", 160.613, 46.660],
    ["M9", 160.613, 50.660],
    ["M9", 160.613, 54.660],
    ["M9", 220.463, 42.660],
    ["M9", 220.463, 46.660],
    ["M9", 220.463, 50.660],
    ["M9", 220.463, 54.660],
    ["M9", 210.613, 42.660],
    ["M9", 210.613, 46.660],
    ["M9", 210.613, 50.660],
    ["M9", 210.613, 54.660],
    ["M9", 20.463, 92.660],
    ["M9", 20.463, 96.660],
    ["M9", 20.463, 100.660],
    ["M9", 20.463, 104.660],
    ["M9", 10.613, 92.660],
    ["M9", 10.613, 96.660],
    ["M9", 10.613, 100.660],
    ["M9", 10.613, 104.660],
    ["M9", 70.463, 92.660],
    ["M9", 70.463, 96.660],
    ["M9", 70.463, 100.660],
    ["M9", 70.463, 104.660],
    ["M9", 60.613, 92.660],
    ["M9", 60.613, 96.660],
    ["M9", 60.613, 100.660],
    ["M9", 60.613, 104.660],
    ["M9", 120.463, 92.660],
    ["M9", 120.463, 96.660],
    ["M9", 120.463, 100.660],
    ["M9", 120.463, 104.660],
    ["M9", 110.613, 92.660],
    ["M9", 110.613, 96.660],
    ["M9", 110.613, 100.660],
    ["M9", 110.613, 104.660],
    ["M9", 170.463, 92.660],
    ["M9", 170.463, 96.660],
    ["M9", 170.463, 100.660],
    ["M9", 170.463, 104.660],
    ["M9", 160.613, 92.660],
    ["M9", 160.613, 96.660],
    ["M9", 160.613, 100.660],
    ["M9", 160.613, 104.660],
    ["M9", 220.463, 92.660],
    ["M9", 220.463, 96.660],
    ["M9", 220.463, 100.660],
    ["M9", 220.463, 104.660],
    ["M9", 210.613, 92.660],
    ["M9", 210.613, 96.660],
    ["M9", 210.613, 100.660],
    ["M9", 210.613, 104.660],
    ["M9", 20.463, 142.660],
    ["M9", 20.463, 146.660],
    ["M9", 20.463, 150.660],
    ["M9", 20.463, 154.660],
    ["M9", 10.613, 142.660],
    ["M9", 10.613, 146.660],
    ["M9", 10.613, 150.660],
    ["M9", 10.613, 154.660],
    ["M9", 70.463, 142.660],
    ["M9", 70.463, 146.660],
    ["M9", 70.463, 150.660],
    ["M9", 70.463, 154.660],
    ["M9", 60.613, 142.660],
    ["M9", 60.613, 146.660],
    ["M9", 60.613, 150.660],
    ["M9", 60.613, 154.660],
    ["M9", 120.463, 142.660],
    ["M9", 120.463, 146.660],
    ["M9", 120.463, 150.660],
    ["M9", 120.463, 154.660],
    ["M9", 110.613, 142.660],
    ["M9", 110.613, 146.660],
    ["M9", 110.613, 150.660],
    ["M9", 110.613, 154.660],
    ["M9", 170.463, 142.660],
    ["M9", 170.463, 146.660],
    ["M9", 170.463, 150.660],
    ["M9", 170.463, 154.660],
    ["M9", 160.613, 142.660],
    ["M9", 160.613, 146.660],
    ["M9", 160.613, 150.660],
    ["M9", 160.613, 154.660],
    ["M9", 220.463, 142.660],
    ["M9", 220.463, 146.660],
    ["M9", 220.463, 150.660],
    ["M9", 220.463, 154.660],
    ["M9", 210.613, 142.660],
    ["M9", 210.613, 146.660],
    ["M9", 210.613, 150.660],
    ["M9", 210.613, 154.660],
    ["M9", 20.463, 192.660],
    ["M9", 20.463, 196.660],
    ["M9", 20.463, 200.660],
    ["M9", 20.463, 204.660],
    ["M9", 10.613, 192.660],
    ["M9", 10.613, 196.660],
    ["M9", 10.613, 200.660],
    ["M9", 10.613, 204.660],
    ["M9", 70.463, 192.660],
    ["M9", 70.463, 196.660],
    ["M9", 70.463, 200.660],
    ["M9", 70.463, 204.660],
    ["M9", 60.613, 192.660],
    ["M9", 60.613, 196.660],
    ["M9", 60.613, 200.660],
    ["M9", 60.613, 204.660],
    ["M9", 120.463, 192.660],
    ["M9", 120.463, 196.660],
    ["M9", 120.463, 200.660],
    ["M9", 120.463, 204.660],
    ["M9", 110.613, 192.660],
    ["M9", 110.613, 196.660],
    ["M9", 110.613, 200.660],
    ["M9", 110.613, 204.660],
    ["M9", 170.463, 192.660],
    ["M9", 170.463, 196.660],
    ["M9", 170.463, 200.660],
    ["M9", 170.463, 204.660],
    ["M9", 160.613, 192.660],
    ["M9", 160.613, 196.660],
    ["M9", 160.613, 200.660],
    ["M9", 160.613, 204.660],
    ["M9", 220.463, 192.660],
    ["M9", 220.463, 196.660],
    ["M9", 220.463, 200.660],
    ["M9", 220.463, 204.660],
    ["M9", 210.613, 192.660],
    ["M9", 210.613, 196.660],
    ["M9", 210.613, 200.660],
    ["M9", 210.613, 204.660],
]
