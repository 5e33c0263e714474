# what the top's sign-off configurations of both grades share: ports, SRAM views, scan,
# crossings and the bumps' feed points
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

# feed points under the bumps, four on each M9 strap that a 16 um pad covers; written by
# flow/mbr_top/bumps.tcl ('make bumps', build/mbr_top/floorplan/power_sources.toml) and copied here
[power]
sources.VSS = [
    ["M9", 22.963, 17.660],
    ["M9", 22.963, 21.660],
    ["M9", 22.963, 25.660],
    ["M9", 22.963, 29.660],
    ["M9", 17.963, 17.660],
    ["M9", 17.963, 21.660],
    ["M9", 17.963, 25.660],
    ["M9", 17.963, 29.660],
    ["M9", 12.963, 17.660],
    ["M9", 12.963, 21.660],
    ["M9", 12.963, 25.660],
    ["M9", 12.963, 29.660],
    ["M9", 72.963, 17.660],
    ["M9", 72.963, 21.660],
    ["M9", 72.963, 25.660],
    ["M9", 72.963, 29.660],
    ["M9", 67.963, 17.660],
    ["M9", 67.963, 21.660],
    ["M9", 67.963, 25.660],
    ["M9", 67.963, 29.660],
    ["M9", 62.963, 17.660],
    ["M9", 62.963, 21.660],
    ["M9", 62.963, 25.660],
    ["M9", 62.963, 29.660],
    ["M9", 122.963, 17.660],
    ["M9", 122.963, 21.660],
    ["M9", 122.963, 25.660],
    ["M9", 122.963, 29.660],
    ["M9", 117.963, 17.660],
    ["M9", 117.963, 21.660],
    ["M9", 117.963, 25.660],
    ["M9", 117.963, 29.660],
    ["M9", 112.963, 17.660],
    ["M9", 112.963, 21.660],
    ["M9", 112.963, 25.660],
    ["M9", 112.963, 29.660],
    ["M9", 172.963, 17.660],
    ["M9", 172.963, 21.660],
    ["M9", 172.963, 25.660],
    ["M9", 172.963, 29.660],
    ["M9", 167.963, 17.660],
    ["M9", 167.963, 21.660],
    ["M9", 167.963, 25.660],
    ["M9", 167.963, 29.660],
    ["M9", 162.963, 17.660],
    ["M9", 162.963, 21.660],
    ["M9", 162.963, 25.660],
    ["M9", 162.963, 29.660],
    ["M9", 222.963, 17.660],
    ["M9", 222.963, 21.660],
    ["M9", 222.963, 25.660],
    ["M9", 222.963, 29.660],
    ["M9", 217.963, 17.660],
    ["M9", 217.963, 21.660],
    ["M9", 217.963, 25.660],
    ["M9", 217.963, 29.660],
    ["M9", 212.963, 17.660],
    ["M9", 212.963, 21.660],
    ["M9", 212.963, 25.660],
    ["M9", 212.963, 29.660],
    ["M9", 22.963, 67.660],
    ["M9", 22.963, 71.660],
    ["M9", 22.963, 75.660],
    ["M9", 22.963, 79.660],
    ["M9", 17.963, 67.660],
    ["M9", 17.963, 71.660],
    ["M9", 17.963, 75.660],
    ["M9", 17.963, 79.660],
    ["M9", 12.963, 67.660],
    ["M9", 12.963, 71.660],
    ["M9", 12.963, 75.660],
    ["M9", 12.963, 79.660],
    ["M9", 72.963, 67.660],
    ["M9", 72.963, 71.660],
    ["M9", 72.963, 75.660],
    ["M9", 72.963, 79.660],
    ["M9", 67.963, 67.660],
    ["M9", 67.963, 71.660],
    ["M9", 67.963, 75.660],
    ["M9", 67.963, 79.660],
    ["M9", 62.963, 67.660],
    ["M9", 62.963, 71.660],
    ["M9", 62.963, 75.660],
    ["M9", 62.963, 79.660],
    ["M9", 122.963, 67.660],
    ["M9", 122.963, 71.660],
    ["M9", 122.963, 75.660],
    ["M9", 122.963, 79.660],
    ["M9", 117.963, 67.660],
    ["M9", 117.963, 71.660],
    ["M9", 117.963, 75.660],
    ["M9", 117.963, 79.660],
    ["M9", 112.963, 67.660],
    ["M9", 112.963, 71.660],
    ["M9", 112.963, 75.660],
    ["M9", 112.963, 79.660],
    ["M9", 172.963, 67.660],
    ["M9", 172.963, 71.660],
    ["M9", 172.963, 75.660],
    ["M9", 172.963, 79.660],
    ["M9", 167.963, 67.660],
    ["M9", 167.963, 71.660],
    ["M9", 167.963, 75.660],
    ["M9", 167.963, 79.660],
    ["M9", 162.963, 67.660],
    ["M9", 162.963, 71.660],
    ["M9", 162.963, 75.660],
    ["M9", 162.963, 79.660],
    ["M9", 222.963, 67.660],
    ["M9", 222.963, 71.660],
    ["M9", 222.963, 75.660],
    ["M9", 222.963, 79.660],
    ["M9", 217.963, 67.660],
    ["M9", 217.963, 71.660],
    ["M9", 217.963, 75.660],
    ["M9", 217.963, 79.660],
    ["M9", 212.963, 67.660],
    ["M9", 212.963, 71.660],
    ["M9", 212.963, 75.660],
    ["M9", 212.963, 79.660],
    ["M9", 22.963, 117.660],
    ["M9", 22.963, 121.660],
    ["M9", 22.963, 125.660],
    ["M9", 22.963, 129.660],
    ["M9", 17.963, 117.660],
    ["M9", 17.963, 121.660],
    ["M9", 17.963, 125.660],
    ["M9", 17.963, 129.660],
    ["M9", 12.963, 117.660],
    ["M9", 12.963, 121.660],
    ["M9", 12.963, 125.660],
    ["M9", 12.963, 129.660],
    ["M9", 72.963, 117.660],
    ["M9", 72.963, 121.660],
    ["M9", 72.963, 125.660],
    ["M9", 72.963, 129.660],
    ["M9", 67.963, 117.660],
    ["M9", 67.963, 121.660],
    ["M9", 67.963, 125.660],
    ["M9", 67.963, 129.660],
    ["M9", 62.963, 117.660],
    ["M9", 62.963, 121.660],
    ["M9", 62.963, 125.660],
    ["M9", 62.963, 129.660],
    ["M9", 122.963, 117.660],
    ["M9", 122.963, 121.660],
    ["M9", 122.963, 125.660],
    ["M9", 122.963, 129.660],
    ["M9", 117.963, 117.660],
    ["M9", 117.963, 121.660],
    ["M9", 117.963, 125.660],
    ["M9", 117.963, 129.660],
    ["M9", 112.963, 117.660],
    ["M9", 112.963, 121.660],
    ["M9", 112.963, 125.660],
    ["M9", 112.963, 129.660],
    ["M9", 172.963, 117.660],
    ["M9", 172.963, 121.660],
    ["M9", 172.963, 125.660],
    ["M9", 172.963, 129.660],
    ["M9", 167.963, 117.660],
    ["M9", 167.963, 121.660],
    ["M9", 167.963, 125.660],
    ["M9", 167.963, 129.660],
    ["M9", 162.963, 117.660],
    ["M9", 162.963, 121.660],
    ["M9", 162.963, 125.660],
    ["M9", 162.963, 129.660],
    ["M9", 222.963, 117.660],
    ["M9", 222.963, 121.660],
    ["M9", 222.963, 125.660],
    ["M9", 222.963, 129.660],
    ["M9", 217.963, 117.660],
    ["M9", 217.963, 121.660],
    ["M9", 217.963, 125.660],
    ["M9", 217.963, 129.660],
    ["M9", 212.963, 117.660],
    ["M9", 212.963, 121.660],
    ["M9", 212.963, 125.660],
    ["M9", 212.963, 129.660],
    ["M9", 22.963, 167.660],
    ["M9", 22.963, 171.660],
    ["M9", 22.963, 175.660],
    ["M9", 22.963, 179.660],
    ["M9", 17.963, 167.660],
    ["M9", 17.963, 171.660],
    ["M9", 17.963, 175.660],
    ["M9", 17.963, 179.660],
    ["M9", 12.963, 167.660],
    ["M9", 12.963, 171.660],
    ["M9", 12.963, 175.660],
    ["M9", 12.963, 179.660],
    ["M9", 72.963, 167.660],
    ["M9", 72.963, 171.660],
    ["M9", 72.963, 175.660],
    ["M9", 72.963, 179.660],
    ["M9", 67.963, 167.660],
    ["M9", 67.963, 171.660],
    ["M9", 67.963, 175.660],
    ["M9", 67.963, 179.660],
    ["M9", 62.963, 167.660],
    ["M9", 62.963, 171.660],
    ["M9", 62.963, 175.660],
    ["M9", 62.963, 179.660],
    ["M9", 122.963, 167.660],
    ["M9", 122.963, 171.660],
    ["M9", 122.963, 175.660],
    ["M9", 122.963, 179.660],
    ["M9", 117.963, 167.660],
    ["M9", 117.963, 171.660],
    ["M9", 117.963, 175.660],
    ["M9", 117.963, 179.660],
    ["M9", 112.963, 167.660],
    ["M9", 112.963, 171.660],
    ["M9", 112.963, 175.660],
    ["M9", 112.963, 179.660],
    ["M9", 172.963, 167.660],
    ["M9", 172.963, 171.660],
    ["M9", 172.963, 175.660],
    ["M9", 172.963, 179.660],
    ["M9", 167.963, 167.660],
    ["M9", 167.963, 171.660],
    ["M9", 167.963, 175.660],
    ["M9", 167.963, 179.660],
    ["M9", 162.963, 167.660],
    ["M9", 162.963, 171.660],
    ["M9", 162.963, 175.660],
    ["M9", 162.963, 179.660],
    ["M9", 222.963, 167.660],
    ["M9", 222.963, 171.660],
    ["M9", 222.963, 175.660],
    ["M9", 222.963, 179.660],
    ["M9", 217.963, 167.660],
    ["M9", 217.963, 171.660],
    ["M9", 217.963, 175.660],
    ["M9", 217.963, 179.660],
    ["M9", 212.963, 167.660],
    ["M9", 212.963, 171.660],
    ["M9", 212.963, 175.660],
    ["M9", 212.963, 179.660],
    ["M9", 22.963, 217.660],
    ["M9", 22.963, 221.660],
    ["M9", 22.963, 225.660],
    ["M9", 22.963, 229.660],
    ["M9", 17.963, 217.660],
    ["M9", 17.963, 221.660],
    ["M9", 17.963, 225.660],
    ["M9", 17.963, 229.660],
    ["M9", 12.963, 217.660],
    ["M9", 12.963, 221.660],
    ["M9", 12.963, 225.660],
    ["M9", 12.963, 229.660],
    ["M9", 72.963, 217.660],
    ["M9", 72.963, 221.660],
    ["M9", 72.963, 225.660],
    ["M9", 72.963, 229.660],
    ["M9", 67.963, 217.660],
    ["M9", 67.963, 221.660],
    ["M9", 67.963, 225.660],
    ["M9", 67.963, 229.660],
    ["M9", 62.963, 217.660],
    ["M9", 62.963, 221.660],
    ["M9", 62.963, 225.660],
    ["M9", 62.963, 229.660],
    ["M9", 122.963, 217.660],
    ["M9", 122.963, 221.660],
    ["M9", 122.963, 225.660],
    ["M9", 122.963, 229.660],
    ["M9", 117.963, 217.660],
    ["M9", 117.963, 221.660],
    ["M9", 117.963, 225.660],
    ["M9", 117.963, 229.660],
    ["M9", 112.963, 217.660],
    ["M9", 112.963, 221.660],
    ["M9", 112.963, 225.660],
    ["M9", 112.963, 229.660],
    ["M9", 172.963, 217.660],
    ["M9", 172.963, 221.660],
    ["M9", 172.963, 225.660],
    ["M9", 172.963, 229.660],
    ["M9", 167.963, 217.660],
    ["M9", 167.963, 221.660],
    ["M9", 167.963, 225.660],
    ["M9", 167.963, 229.660],
    ["M9", 162.963, 217.660],
    ["M9", 162.963, 221.660],
    ["M9", 162.963, 225.660],
    ["M9", 162.963, 229.660],
    ["M9", 222.963, 217.660],
    ["M9", 222.963, 221.660],
    ["M9", 222.963, 225.660],
    ["M9", 222.963, 229.660],
    ["M9", 217.963, 217.660],
    ["M9", 217.963, 221.660],
    ["M9", 217.963, 225.660],
    ["M9", 217.963, 229.660],
    ["M9", 212.963, 217.660],
    ["M9", 212.963, 221.660],
    ["M9", 212.963, 225.660],
    ["M9", 212.963, 229.660],
]
sources.VDD = [
    ["M9", 25.363, 42.660],
    ["M9", 25.363, 46.660],
    ["M9", 25.363, 50.660],
    ["M9", 25.363, 54.660],
    ["M9", 20.463, 42.660],
    ["M9", 20.463, 46.660],
    ["M9", 20.463, 50.660],
    ["M9", 20.463, 54.660],
    ["M9", 15.463, 42.660],
    ["M9", 15.463, 46.660],
    ["M9", 15.463, 50.660],
    ["M9", 15.463, 54.660],
    ["M9", 10.563, 42.660],
    ["M9", 10.563, 46.660],
    ["M9", 10.563, 50.660],
    ["M9", 10.563, 54.660],
    ["M9", 75.363, 42.660],
    ["M9", 75.363, 46.660],
    ["M9", 75.363, 50.660],
    ["M9", 75.363, 54.660],
    ["M9", 70.463, 42.660],
    ["M9", 70.463, 46.660],
    ["M9", 70.463, 50.660],
    ["M9", 70.463, 54.660],
    ["M9", 65.463, 42.660],
    ["M9", 65.463, 46.660],
    ["M9", 65.463, 50.660],
    ["M9", 65.463, 54.660],
    ["M9", 60.563, 42.660],
    ["M9", 60.563, 46.660],
    ["M9", 60.563, 50.660],
    ["M9", 60.563, 54.660],
    ["M9", 125.363, 42.660],
    ["M9", 125.363, 46.660],
    ["M9", 125.363, 50.660],
    ["M9", 125.363, 54.660],
    ["M9", 120.463, 42.660],
    ["M9", 120.463, 46.660],
    ["M9", 120.463, 50.660],
    ["M9", 120.463, 54.660],
    ["M9", 115.463, 42.660],
    ["M9", 115.463, 46.660],
    ["M9", 115.463, 50.660],
    ["M9", 115.463, 54.660],
    ["M9", 110.563, 42.660],
    ["M9", 110.563, 46.660],
    ["M9", 110.563, 50.660],
    ["M9", 110.563, 54.660],
    ["M9", 175.363, 42.660],
    ["M9", 175.363, 46.660],
    ["M9", 175.363, 50.660],
    ["M9", 175.363, 54.660],
    ["M9", 170.463, 42.660],
    ["M9", 170.463, 46.660],
    ["M9", 170.463, 50.660],
    ["M9", 170.463, 54.660],
    ["M9", 165.463, 42.660],
    ["M9", 165.463, 46.660],
    ["M9", 165.463, 50.660],
    ["M9", 165.463, 54.660],
    ["M9", 160.563, 42.660],
    ["M9", 160.563, 46.660],
    ["M9", 160.563, 50.660],
    ["M9", 160.563, 54.660],
    ["M9", 225.363, 42.660],
    ["M9", 225.363, 46.660],
    ["M9", 225.363, 50.660],
    ["M9", 225.363, 54.660],
    ["M9", 220.463, 42.660],
    ["M9", 220.463, 46.660],
    ["M9", 220.463, 50.660],
    ["M9", 220.463, 54.660],
    ["M9", 215.463, 42.660],
    ["M9", 215.463, 46.660],
    ["M9", 215.463, 50.660],
    ["M9", 215.463, 54.660],
    ["M9", 210.563, 42.660],
    ["M9", 210.563, 46.660],
    ["M9", 210.563, 50.660],
    ["M9", 210.563, 54.660],
    ["M9", 25.363, 92.660],
    ["M9", 25.363, 96.660],
    ["M9", 25.363, 100.660],
    ["M9", 25.363, 104.660],
    ["M9", 20.463, 92.660],
    ["M9", 20.463, 96.660],
    ["M9", 20.463, 100.660],
    ["M9", 20.463, 104.660],
    ["M9", 15.463, 92.660],
    ["M9", 15.463, 96.660],
    ["M9", 15.463, 100.660],
    ["M9", 15.463, 104.660],
    ["M9", 10.563, 92.660],
    ["M9", 10.563, 96.660],
    ["M9", 10.563, 100.660],
    ["M9", 10.563, 104.660],
    ["M9", 75.363, 92.660],
    ["M9", 75.363, 96.660],
    ["M9", 75.363, 100.660],
    ["M9", 75.363, 104.660],
    ["M9", 70.463, 92.660],
    ["M9", 70.463, 96.660],
    ["M9", 70.463, 100.660],
    ["M9", 70.463, 104.660],
    ["M9", 65.463, 92.660],
    ["M9", 65.463, 96.660],
    ["M9", 65.463, 100.660],
    ["M9", 65.463, 104.660],
    ["M9", 60.563, 92.660],
    ["M9", 60.563, 96.660],
    ["M9", 60.563, 100.660],
    ["M9", 60.563, 104.660],
    ["M9", 125.363, 92.660],
    ["M9", 125.363, 96.660],
    ["M9", 125.363, 100.660],
    ["M9", 125.363, 104.660],
    ["M9", 120.463, 92.660],
    ["M9", 120.463, 96.660],
    ["M9", 120.463, 100.660],
    ["M9", 120.463, 104.660],
    ["M9", 115.463, 92.660],
    ["M9", 115.463, 96.660],
    ["M9", 115.463, 100.660],
    ["M9", 115.463, 104.660],
    ["M9", 110.563, 92.660],
    ["M9", 110.563, 96.660],
    ["M9", 110.563, 100.660],
    ["M9", 110.563, 104.660],
    ["M9", 175.363, 92.660],
    ["M9", 175.363, 96.660],
    ["M9", 175.363, 100.660],
    ["M9", 175.363, 104.660],
    ["M9", 170.463, 92.660],
    ["M9", 170.463, 96.660],
    ["M9", 170.463, 100.660],
    ["M9", 170.463, 104.660],
    ["M9", 165.463, 92.660],
    ["M9", 165.463, 96.660],
    ["M9", 165.463, 100.660],
    ["M9", 165.463, 104.660],
    ["M9", 160.563, 92.660],
    ["M9", 160.563, 96.660],
    ["M9", 160.563, 100.660],
    ["M9", 160.563, 104.660],
    ["M9", 225.363, 92.660],
    ["M9", 225.363, 96.660],
    ["M9", 225.363, 100.660],
    ["M9", 225.363, 104.660],
    ["M9", 220.463, 92.660],
    ["M9", 220.463, 96.660],
    ["M9", 220.463, 100.660],
    ["M9", 220.463, 104.660],
    ["M9", 215.463, 92.660],
    ["M9", 215.463, 96.660],
    ["M9", 215.463, 100.660],
    ["M9", 215.463, 104.660],
    ["M9", 210.563, 92.660],
    ["M9", 210.563, 96.660],
    ["M9", 210.563, 100.660],
    ["M9", 210.563, 104.660],
    ["M9", 25.363, 142.660],
    ["M9", 25.363, 146.660],
    ["M9", 25.363, 150.660],
    ["M9", 25.363, 154.660],
    ["M9", 20.463, 142.660],
    ["M9", 20.463, 146.660],
    ["M9", 20.463, 150.660],
    ["M9", 20.463, 154.660],
    ["M9", 15.463, 142.660],
    ["M9", 15.463, 146.660],
    ["M9", 15.463, 150.660],
    ["M9", 15.463, 154.660],
    ["M9", 10.563, 142.660],
    ["M9", 10.563, 146.660],
    ["M9", 10.563, 150.660],
    ["M9", 10.563, 154.660],
    ["M9", 75.363, 142.660],
    ["M9", 75.363, 146.660],
    ["M9", 75.363, 150.660],
    ["M9", 75.363, 154.660],
    ["M9", 70.463, 142.660],
    ["M9", 70.463, 146.660],
    ["M9", 70.463, 150.660],
    ["M9", 70.463, 154.660],
    ["M9", 65.463, 142.660],
    ["M9", 65.463, 146.660],
    ["M9", 65.463, 150.660],
    ["M9", 65.463, 154.660],
    ["M9", 60.563, 142.660],
    ["M9", 60.563, 146.660],
    ["M9", 60.563, 150.660],
    ["M9", 60.563, 154.660],
    ["M9", 125.363, 142.660],
    ["M9", 125.363, 146.660],
    ["M9", 125.363, 150.660],
    ["M9", 125.363, 154.660],
    ["M9", 120.463, 142.660],
    ["M9", 120.463, 146.660],
    ["M9", 120.463, 150.660],
    ["M9", 120.463, 154.660],
    ["M9", 115.463, 142.660],
    ["M9", 115.463, 146.660],
    ["M9", 115.463, 150.660],
    ["M9", 115.463, 154.660],
    ["M9", 110.563, 142.660],
    ["M9", 110.563, 146.660],
    ["M9", 110.563, 150.660],
    ["M9", 110.563, 154.660],
    ["M9", 175.363, 142.660],
    ["M9", 175.363, 146.660],
    ["M9", 175.363, 150.660],
    ["M9", 175.363, 154.660],
    ["M9", 170.463, 142.660],
    ["M9", 170.463, 146.660],
    ["M9", 170.463, 150.660],
    ["M9", 170.463, 154.660],
    ["M9", 165.463, 142.660],
    ["M9", 165.463, 146.660],
    ["M9", 165.463, 150.660],
    ["M9", 165.463, 154.660],
    ["M9", 160.563, 142.660],
    ["M9", 160.563, 146.660],
    ["M9", 160.563, 150.660],
    ["M9", 160.563, 154.660],
    ["M9", 225.363, 142.660],
    ["M9", 225.363, 146.660],
    ["M9", 225.363, 150.660],
    ["M9", 225.363, 154.660],
    ["M9", 220.463, 142.660],
    ["M9", 220.463, 146.660],
    ["M9", 220.463, 150.660],
    ["M9", 220.463, 154.660],
    ["M9", 215.463, 142.660],
    ["M9", 215.463, 146.660],
    ["M9", 215.463, 150.660],
    ["M9", 215.463, 154.660],
    ["M9", 210.563, 142.660],
    ["M9", 210.563, 146.660],
    ["M9", 210.563, 150.660],
    ["M9", 210.563, 154.660],
    ["M9", 25.363, 192.660],
    ["M9", 25.363, 196.660],
    ["M9", 25.363, 200.660],
    ["M9", 25.363, 204.660],
    ["M9", 20.463, 192.660],
    ["M9", 20.463, 196.660],
    ["M9", 20.463, 200.660],
    ["M9", 20.463, 204.660],
    ["M9", 15.463, 192.660],
    ["M9", 15.463, 196.660],
    ["M9", 15.463, 200.660],
    ["M9", 15.463, 204.660],
    ["M9", 10.563, 192.660],
    ["M9", 10.563, 196.660],
    ["M9", 10.563, 200.660],
    ["M9", 10.563, 204.660],
    ["M9", 75.363, 192.660],
    ["M9", 75.363, 196.660],
    ["M9", 75.363, 200.660],
    ["M9", 75.363, 204.660],
    ["M9", 70.463, 192.660],
    ["M9", 70.463, 196.660],
    ["M9", 70.463, 200.660],
    ["M9", 70.463, 204.660],
    ["M9", 65.463, 192.660],
    ["M9", 65.463, 196.660],
    ["M9", 65.463, 200.660],
    ["M9", 65.463, 204.660],
    ["M9", 60.563, 192.660],
    ["M9", 60.563, 196.660],
    ["M9", 60.563, 200.660],
    ["M9", 60.563, 204.660],
    ["M9", 125.363, 192.660],
    ["M9", 125.363, 196.660],
    ["M9", 125.363, 200.660],
    ["M9", 125.363, 204.660],
    ["M9", 120.463, 192.660],
    ["M9", 120.463, 196.660],
    ["M9", 120.463, 200.660],
    ["M9", 120.463, 204.660],
    ["M9", 115.463, 192.660],
    ["M9", 115.463, 196.660],
    ["M9", 115.463, 200.660],
    ["M9", 115.463, 204.660],
    ["M9", 110.563, 192.660],
    ["M9", 110.563, 196.660],
    ["M9", 110.563, 200.660],
    ["M9", 110.563, 204.660],
    ["M9", 175.363, 192.660],
    ["M9", 175.363, 196.660],
    ["M9", 175.363, 200.660],
    ["M9", 175.363, 204.660],
    ["M9", 170.463, 192.660],
    ["M9", 170.463, 196.660],
    ["M9", 170.463, 200.660],
    ["M9", 170.463, 204.660],
    ["M9", 165.463, 192.660],
    ["M9", 165.463, 196.660],
    ["M9", 165.463, 200.660],
    ["M9", 165.463, 204.660],
    ["M9", 160.563, 192.660],
    ["M9", 160.563, 196.660],
    ["M9", 160.563, 200.660],
    ["M9", 160.563, 204.660],
    ["M9", 225.363, 192.660],
    ["M9", 225.363, 196.660],
    ["M9", 225.363, 200.660],
    ["M9", 225.363, 204.660],
    ["M9", 220.463, 192.660],
    ["M9", 220.463, 196.660],
    ["M9", 220.463, 200.660],
    ["M9", 220.463, 204.660],
    ["M9", 215.463, 192.660],
    ["M9", 215.463, 196.660],
    ["M9", 215.463, 200.660],
    ["M9", 215.463, 204.660],
    ["M9", 210.563, 192.660],
    ["M9", 210.563, 196.660],
    ["M9", 210.563, 200.660],
    ["M9", 210.563, 204.660],
]
