include = "signoff/sunshine_dfa_1ghz.limits.toml"
design = "design_1ghz.json"

[files]
synth = "build/1ghz/flow/synth/sunshine_dfa.v"
def = "build/1ghz/flow/def/6_final.def"
gds = "build/1ghz/flow/results/asap7/sunshine_dfa/base/6_final.gds"

# Corners of the kit, with the updated extraction rules
[[corner]]
name = "SS"
rcx = "build/1ghz/kit/asap7/rcx_patterns.rules"

[[corner]]
name = "TT"
rcx = "build/1ghz/kit/asap7/rcx_patterns.rules"

[[corner]]
name = "FF"
rcx = "build/1ghz/kit/asap7/rcx_patterns.rules"

# The grade drops into the 900 MHz slice's footprint: its ports, pins, pin
# order and outline equal those of the 900 MHz frozen layout. Its cells are
# placed anew.
[frozen]
start = "build/flow/def/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the 1 GHz grade is a new layout of the same RTL and floorplan, on the updated kit, in the 900 MHz slice's footprint"

[[mode]]
name = "func"
sdc = ["constraints/sunshine_dfa_1ghz_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sunshine_dfa_1ghz_shift.sdc"]

# Macros, with the project's own simulation models
[[macro]]
name = "fakeram7_2048x39"
model = ["tb/macros/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

# Scan is stitched in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped and stitched after placement; the RTL has the ports only"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_pkt_n"]
modes = ["func"]
reason = "both raw resets are asynchronous at the pins and enter each domain only through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_pkt_n"]
modes = ["shift"]
reason = "shift mode no longer holds scan_en, and with it low between shifts the raw resets reach each domain through the same two-flop synchronizers as in functional mode"

[[crossing]]
scheme = "synchroniser"
from = ["u_desc_fifo.write_gray", "u_desc_fifo.read_gray", "u_free_fifo.write_gray", "u_free_fifo.read_gray", "u_release_fifo.write_gray", "u_release_fifo.read_gray"]
gated_by = ["u_reset.core_rst", "u_reset.pkt_link_rst"]
reason = "Gray pointers of the descriptor, free-slot and release FIFOs, one bit changing a step; each side's reset clears its synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_egress.read_count_gray"]
gated_by = ["u_reset.core_rst"]
reason = "Gray-coded read count of the match buffer, returned to the core to free its slots; the core reset clears the synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset.core_request", "u_reset.link_request", "u_reset.core_rst"]
reason = "reset handshake: each domain's request and the core reset, levels held for many cycles"

[[crossing]]
scheme = "qualified"
from = ["u_desc_fifo.memory", "u_free_fifo.memory", "u_release_fifo.memory"]
reason = "FIFO words, loaded into the read register only once the synchronized write pointer shows them"

# Supply bumps
# The chip's bumps stand 50 um apart along each M9 strap, VSS from y 25 um and
# VDD from y 50 um, and each 16 um pad meets its strap every 2 um along it.
# The west column has a VDD strap at x 8.28 um besides the VSS strap at 3.08 um.
[power]
sources.VDD = [
  ["M9", 8.28, 42.0], ["M9", 8.28, 44.0], ["M9", 8.28, 46.0], ["M9", 8.28, 48.0], ["M9", 8.28, 50.0], ["M9", 8.28, 52.0], ["M9", 8.28, 54.0], ["M9", 8.28, 56.0], ["M9", 8.28, 58.0],
  ["M9", 8.28, 92.0], ["M9", 8.28, 94.0], ["M9", 8.28, 96.0], ["M9", 8.28, 98.0], ["M9", 8.28, 100.0], ["M9", 8.28, 102.0], ["M9", 8.28, 104.0], ["M9", 8.28, 106.0], ["M9", 8.28, 108.0],
  ["M9", 8.28, 142.0], ["M9", 8.28, 144.0], ["M9", 8.28, 146.0], ["M9", 8.28, 148.0], ["M9", 8.28, 150.0], ["M9", 8.28, 152.0], ["M9", 8.28, 154.0], ["M9", 8.28, 156.0], ["M9", 8.28, 158.0],
  ["M9", 8.28, 192.0], ["M9", 8.28, 194.0], ["M9", 8.28, 196.0], ["M9", 8.28, 198.0], ["M9", 8.28, 200.0], ["M9", 8.28, 202.0], ["M9", 8.28, 204.0], ["M9", 8.28, 206.0], ["M9", 8.28, 208.0],
  ["M9", 8.28, 242.0], ["M9", 8.28, 244.0], ["M9", 8.28, 246.0], ["M9", 8.28, 248.0], ["M9", 8.28, 250.0], ["M9", 8.28, 252.0], ["M9", 8.28, 254.0], ["M9", 8.28, 256.0], ["M9", 8.28, 258.0],
  ["M9", 28.08, 42.0], ["M9", 28.08, 44.0], ["M9", 28.08, 46.0], ["M9", 28.08, 48.0], ["M9", 28.08, 50.0], ["M9", 28.08, 52.0], ["M9", 28.08, 54.0], ["M9", 28.08, 56.0], ["M9", 28.08, 58.0],
  ["M9", 28.08, 92.0], ["M9", 28.08, 94.0], ["M9", 28.08, 96.0], ["M9", 28.08, 98.0], ["M9", 28.08, 100.0], ["M9", 28.08, 102.0], ["M9", 28.08, 104.0], ["M9", 28.08, 106.0], ["M9", 28.08, 108.0],
  ["M9", 28.08, 142.0], ["M9", 28.08, 144.0], ["M9", 28.08, 146.0], ["M9", 28.08, 148.0], ["M9", 28.08, 150.0], ["M9", 28.08, 152.0], ["M9", 28.08, 154.0], ["M9", 28.08, 156.0], ["M9", 28.08, 158.0],
  ["M9", 28.08, 192.0], ["M9", 28.08, 194.0], ["M9", 28.08, 196.0], ["M9", 28.08, 198.0], ["M9", 28.08, 200.0], ["M9", 28.08, 202.0], ["M9", 28.08, 204.0], ["M9", 28.08, 206.0], ["M9", 28.08, 208.0],
  ["M9", 28.08, 242.0], ["M9", 28.08, 244.0], ["M9", 28.08, 246.0], ["M9", 28.08, 248.0], ["M9", 28.08, 250.0], ["M9", 28.08, 252.0], ["M9", 28.08, 254.0], ["M9", 28.08, 256.0], ["M9", 28.08, 258.0],
  ["M9", 78.08, 42.0], ["M9", 78.08, 44.0], ["M9", 78.08, 46.0], ["M9", 78.08, 48.0], ["M9", 78.08, 50.0], ["M9", 78.08, 52.0], ["M9", 78.08, 54.0], ["M9", 78.08, 56.0], ["M9", 78.08, 58.0],
  ["M9", 78.08, 92.0], ["M9", 78.08, 94.0], ["M9", 78.08, 96.0], ["M9", 78.08, 98.0], ["M9", 78.08, 100.0], ["M9", 78.08, 102.0], ["M9", 78.08, 104.0], ["M9", 78.08, 106.0], ["M9", 78.08, 108.0],
  ["M9", 78.08, 142.0], ["M9", 78.08, 144.0], ["M9", 78.08, 146.0], ["M9", 78.08, 148.0], ["M9", 78.08, 150.0], ["M9", 78.08, 152.0], ["M9", 78.08, 154.0], ["M9", 78.08, 156.0], ["M9", 78.08, 158.0],
  ["M9", 78.08, 192.0], ["M9", 78.08, 194.0], ["M9", 78.08, 196.0], ["M9", 78.08, 198.0], ["M9", 78.08, 200.0], ["M9", 78.08, 202.0], ["M9", 78.08, 204.0], ["M9", 78.08, 206.0], ["M9", 78.08, 208.0],
  ["M9", 78.08, 242.0], ["M9", 78.08, 244.0], ["M9", 78.08, 246.0], ["M9", 78.08, 248.0], ["M9", 78.08, 250.0], ["M9", 78.08, 252.0], ["M9", 78.08, 254.0], ["M9", 78.08, 256.0], ["M9", 78.08, 258.0],
  ["M9", 128.08, 42.0], ["M9", 128.08, 44.0], ["M9", 128.08, 46.0], ["M9", 128.08, 48.0], ["M9", 128.08, 50.0], ["M9", 128.08, 52.0], ["M9", 128.08, 54.0], ["M9", 128.08, 56.0], ["M9", 128.08, 58.0],
  ["M9", 128.08, 92.0], ["M9", 128.08, 94.0], ["M9", 128.08, 96.0], ["M9", 128.08, 98.0], ["M9", 128.08, 100.0], ["M9", 128.08, 102.0], ["M9", 128.08, 104.0], ["M9", 128.08, 106.0], ["M9", 128.08, 108.0],
  ["M9", 128.08, 142.0], ["M9", 128.08, 144.0], ["M9", 128.08, 146.0], ["M9", 128.08, 148.0], ["M9", 128.08, 150.0], ["M9", 128.08, 152.0], ["M9", 128.08, 154.0], ["M9", 128.08, 156.0], ["M9", 128.08, 158.0],
  ["M9", 128.08, 192.0], ["M9", 128.08, 194.0], ["M9", 128.08, 196.0], ["M9", 128.08, 198.0], ["M9", 128.08, 200.0], ["M9", 128.08, 202.0], ["M9", 128.08, 204.0], ["M9", 128.08, 206.0], ["M9", 128.08, 208.0],
  ["M9", 128.08, 242.0], ["M9", 128.08, 244.0], ["M9", 128.08, 246.0], ["M9", 128.08, 248.0], ["M9", 128.08, 250.0], ["M9", 128.08, 252.0], ["M9", 128.08, 254.0], ["M9", 128.08, 256.0], ["M9", 128.08, 258.0],
  ["M9", 178.08, 42.0], ["M9", 178.08, 44.0], ["M9", 178.08, 46.0], ["M9", 178.08, 48.0], ["M9", 178.08, 50.0], ["M9", 178.08, 52.0], ["M9", 178.08, 54.0], ["M9", 178.08, 56.0], ["M9", 178.08, 58.0],
  ["M9", 178.08, 92.0], ["M9", 178.08, 94.0], ["M9", 178.08, 96.0], ["M9", 178.08, 98.0], ["M9", 178.08, 100.0], ["M9", 178.08, 102.0], ["M9", 178.08, 104.0], ["M9", 178.08, 106.0], ["M9", 178.08, 108.0],
  ["M9", 178.08, 142.0], ["M9", 178.08, 144.0], ["M9", 178.08, 146.0], ["M9", 178.08, 148.0], ["M9", 178.08, 150.0], ["M9", 178.08, 152.0], ["M9", 178.08, 154.0], ["M9", 178.08, 156.0], ["M9", 178.08, 158.0],
  ["M9", 178.08, 192.0], ["M9", 178.08, 194.0], ["M9", 178.08, 196.0], ["M9", 178.08, 198.0], ["M9", 178.08, 200.0], ["M9", 178.08, 202.0], ["M9", 178.08, 204.0], ["M9", 178.08, 206.0], ["M9", 178.08, 208.0],
  ["M9", 178.08, 242.0], ["M9", 178.08, 244.0], ["M9", 178.08, 246.0], ["M9", 178.08, 248.0], ["M9", 178.08, 250.0], ["M9", 178.08, 252.0], ["M9", 178.08, 254.0], ["M9", 178.08, 256.0], ["M9", 178.08, 258.0],
  ["M9", 228.08, 42.0], ["M9", 228.08, 44.0], ["M9", 228.08, 46.0], ["M9", 228.08, 48.0], ["M9", 228.08, 50.0], ["M9", 228.08, 52.0], ["M9", 228.08, 54.0], ["M9", 228.08, 56.0], ["M9", 228.08, 58.0],
  ["M9", 228.08, 92.0], ["M9", 228.08, 94.0], ["M9", 228.08, 96.0], ["M9", 228.08, 98.0], ["M9", 228.08, 100.0], ["M9", 228.08, 102.0], ["M9", 228.08, 104.0], ["M9", 228.08, 106.0], ["M9", 228.08, 108.0],
  ["M9", 278.08, 42.0], ["M9", 278.08, 44.0], ["M9", 278.08, 46.0], ["M9", 278.08, 48.0], ["M9", 278.08, 50.0], ["M9", 278.08, 52.0], ["M9", 278.08, 54.0], ["M9", 278.08, 56.0], ["M9", 278.08, 58.0],
  ["M9", 278.08, 92.0], ["M9", 278.08, 94.0], ["M9", 278.08, 96.0], ["M9", 278.08, 98.0], ["M9", 278.08, 100.0], ["M9", 278.08, 102.0], ["M9", 278.08, 104.0], ["M9", 278.08, 106.0], ["M9", 278.08, 108.0],
  ["M9", 328.08, 42.0], ["M9", 328.08, 44.0], ["M9", 328.08, 46.0], ["M9", 328.08, 48.0], ["M9", 328.08, 50.0], ["M9", 328.08, 52.0], ["M9", 328.08, 54.0], ["M9", 328.08, 56.0], ["M9", 328.08, 58.0],
  ["M9", 328.08, 92.0], ["M9", 328.08, 94.0], ["M9", 328.08, 96.0], ["M9", 328.08, 98.0], ["M9", 328.08, 100.0], ["M9", 328.08, 102.0], ["M9", 328.08, 104.0], ["M9", 328.08, 106.0], ["M9", 328.08, 108.0],
]
sources.VSS = [
  ["M9", 3.08, 17.0], ["M9", 3.08, 19.0], ["M9", 3.08, 21.0], ["M9", 3.08, 23.0], ["M9", 3.08, 25.0], ["M9", 3.08, 27.0], ["M9", 3.08, 29.0], ["M9", 3.08, 31.0], ["M9", 3.08, 33.0],
  ["M9", 3.08, 67.0], ["M9", 3.08, 69.0], ["M9", 3.08, 71.0], ["M9", 3.08, 73.0], ["M9", 3.08, 75.0], ["M9", 3.08, 77.0], ["M9", 3.08, 79.0], ["M9", 3.08, 81.0], ["M9", 3.08, 83.0],
  ["M9", 3.08, 117.0], ["M9", 3.08, 119.0], ["M9", 3.08, 121.0], ["M9", 3.08, 123.0], ["M9", 3.08, 125.0], ["M9", 3.08, 127.0], ["M9", 3.08, 129.0], ["M9", 3.08, 131.0], ["M9", 3.08, 133.0],
  ["M9", 3.08, 167.0], ["M9", 3.08, 169.0], ["M9", 3.08, 171.0], ["M9", 3.08, 173.0], ["M9", 3.08, 175.0], ["M9", 3.08, 177.0], ["M9", 3.08, 179.0], ["M9", 3.08, 181.0], ["M9", 3.08, 183.0],
  ["M9", 3.08, 217.0], ["M9", 3.08, 219.0], ["M9", 3.08, 221.0], ["M9", 3.08, 223.0], ["M9", 3.08, 225.0], ["M9", 3.08, 227.0], ["M9", 3.08, 229.0], ["M9", 3.08, 231.0], ["M9", 3.08, 233.0],
  ["M9", 53.08, 17.0], ["M9", 53.08, 19.0], ["M9", 53.08, 21.0], ["M9", 53.08, 23.0], ["M9", 53.08, 25.0], ["M9", 53.08, 27.0], ["M9", 53.08, 29.0], ["M9", 53.08, 31.0], ["M9", 53.08, 33.0],
  ["M9", 53.08, 67.0], ["M9", 53.08, 69.0], ["M9", 53.08, 71.0], ["M9", 53.08, 73.0], ["M9", 53.08, 75.0], ["M9", 53.08, 77.0], ["M9", 53.08, 79.0], ["M9", 53.08, 81.0], ["M9", 53.08, 83.0],
  ["M9", 53.08, 117.0], ["M9", 53.08, 119.0], ["M9", 53.08, 121.0], ["M9", 53.08, 123.0], ["M9", 53.08, 125.0], ["M9", 53.08, 127.0], ["M9", 53.08, 129.0], ["M9", 53.08, 131.0], ["M9", 53.08, 133.0],
  ["M9", 53.08, 167.0], ["M9", 53.08, 169.0], ["M9", 53.08, 171.0], ["M9", 53.08, 173.0], ["M9", 53.08, 175.0], ["M9", 53.08, 177.0], ["M9", 53.08, 179.0], ["M9", 53.08, 181.0], ["M9", 53.08, 183.0],
  ["M9", 53.08, 217.0], ["M9", 53.08, 219.0], ["M9", 53.08, 221.0], ["M9", 53.08, 223.0], ["M9", 53.08, 225.0], ["M9", 53.08, 227.0], ["M9", 53.08, 229.0], ["M9", 53.08, 231.0], ["M9", 53.08, 233.0],
  ["M9", 103.08, 17.0], ["M9", 103.08, 19.0], ["M9", 103.08, 21.0], ["M9", 103.08, 23.0], ["M9", 103.08, 25.0], ["M9", 103.08, 27.0], ["M9", 103.08, 29.0], ["M9", 103.08, 31.0], ["M9", 103.08, 33.0],
  ["M9", 103.08, 67.0], ["M9", 103.08, 69.0], ["M9", 103.08, 71.0], ["M9", 103.08, 73.0], ["M9", 103.08, 75.0], ["M9", 103.08, 77.0], ["M9", 103.08, 79.0], ["M9", 103.08, 81.0], ["M9", 103.08, 83.0],
  ["M9", 103.08, 117.0], ["M9", 103.08, 119.0], ["M9", 103.08, 121.0], ["M9", 103.08, 123.0], ["M9", 103.08, 125.0], ["M9", 103.08, 127.0], ["M9", 103.08, 129.0], ["M9", 103.08, 131.0], ["M9", 103.08, 133.0],
  ["M9", 103.08, 167.0], ["M9", 103.08, 169.0], ["M9", 103.08, 171.0], ["M9", 103.08, 173.0], ["M9", 103.08, 175.0], ["M9", 103.08, 177.0], ["M9", 103.08, 179.0], ["M9", 103.08, 181.0], ["M9", 103.08, 183.0],
  ["M9", 103.08, 217.0], ["M9", 103.08, 219.0], ["M9", 103.08, 221.0], ["M9", 103.08, 223.0], ["M9", 103.08, 225.0], ["M9", 103.08, 227.0], ["M9", 103.08, 229.0], ["M9", 103.08, 231.0], ["M9", 103.08, 233.0],
  ["M9", 153.08, 17.0], ["M9", 153.08, 19.0], ["M9", 153.08, 21.0], ["M9", 153.08, 23.0], ["M9", 153.08, 25.0], ["M9", 153.08, 27.0], ["M9", 153.08, 29.0], ["M9", 153.08, 31.0], ["M9", 153.08, 33.0],
  ["M9", 153.08, 67.0], ["M9", 153.08, 69.0], ["M9", 153.08, 71.0], ["M9", 153.08, 73.0], ["M9", 153.08, 75.0], ["M9", 153.08, 77.0], ["M9", 153.08, 79.0], ["M9", 153.08, 81.0], ["M9", 153.08, 83.0],
  ["M9", 153.08, 117.0], ["M9", 153.08, 119.0], ["M9", 153.08, 121.0], ["M9", 153.08, 123.0], ["M9", 153.08, 125.0], ["M9", 153.08, 127.0], ["M9", 153.08, 129.0], ["M9", 153.08, 131.0], ["M9", 153.08, 133.0],
  ["M9", 153.08, 167.0], ["M9", 153.08, 169.0], ["M9", 153.08, 171.0], ["M9", 153.08, 173.0], ["M9", 153.08, 175.0], ["M9", 153.08, 177.0], ["M9", 153.08, 179.0], ["M9", 153.08, 181.0], ["M9", 153.08, 183.0],
  ["M9", 153.08, 217.0], ["M9", 153.08, 219.0], ["M9", 153.08, 221.0], ["M9", 153.08, 223.0], ["M9", 153.08, 225.0], ["M9", 153.08, 227.0], ["M9", 153.08, 229.0], ["M9", 153.08, 231.0], ["M9", 153.08, 233.0],
  ["M9", 203.08, 17.0], ["M9", 203.08, 19.0], ["M9", 203.08, 21.0], ["M9", 203.08, 23.0], ["M9", 203.08, 25.0], ["M9", 203.08, 27.0], ["M9", 203.08, 29.0], ["M9", 203.08, 31.0], ["M9", 203.08, 33.0],
  ["M9", 203.08, 67.0], ["M9", 203.08, 69.0], ["M9", 203.08, 71.0], ["M9", 203.08, 73.0], ["M9", 203.08, 75.0], ["M9", 203.08, 77.0], ["M9", 203.08, 79.0], ["M9", 203.08, 81.0], ["M9", 203.08, 83.0],
  ["M9", 203.08, 117.0], ["M9", 203.08, 119.0], ["M9", 203.08, 121.0], ["M9", 203.08, 123.0], ["M9", 203.08, 125.0], ["M9", 203.08, 127.0], ["M9", 203.08, 129.0], ["M9", 203.08, 131.0], ["M9", 203.08, 133.0],
  ["M9", 253.08, 17.0], ["M9", 253.08, 19.0], ["M9", 253.08, 21.0], ["M9", 253.08, 23.0], ["M9", 253.08, 25.0], ["M9", 253.08, 27.0], ["M9", 253.08, 29.0], ["M9", 253.08, 31.0], ["M9", 253.08, 33.0],
  ["M9", 253.08, 67.0], ["M9", 253.08, 69.0], ["M9", 253.08, 71.0], ["M9", 253.08, 73.0], ["M9", 253.08, 75.0], ["M9", 253.08, 77.0], ["M9", 253.08, 79.0], ["M9", 253.08, 81.0], ["M9", 253.08, 83.0],
  ["M9", 253.08, 117.0], ["M9", 253.08, 119.0], ["M9", 253.08, 121.0], ["M9", 253.08, 123.0], ["M9", 253.08, 125.0], ["M9", 253.08, 127.0], ["M9", 253.08, 129.0], ["M9", 253.08, 131.0], ["M9", 253.08, 133.0],
  ["M9", 303.08, 17.0], ["M9", 303.08, 19.0], ["M9", 303.08, 21.0], ["M9", 303.08, 23.0], ["M9", 303.08, 25.0], ["M9", 303.08, 27.0], ["M9", 303.08, 29.0], ["M9", 303.08, 31.0], ["M9", 303.08, 33.0],
  ["M9", 303.08, 67.0], ["M9", 303.08, 69.0], ["M9", 303.08, 71.0], ["M9", 303.08, 73.0], ["M9", 303.08, 75.0], ["M9", 303.08, 77.0], ["M9", 303.08, 79.0], ["M9", 303.08, 81.0], ["M9", 303.08, 83.0],
  ["M9", 303.08, 117.0], ["M9", 303.08, 119.0], ["M9", 303.08, 121.0], ["M9", 303.08, 123.0], ["M9", 303.08, 125.0], ["M9", 303.08, 127.0], ["M9", 303.08, 129.0], ["M9", 303.08, 131.0], ["M9", 303.08, 133.0],
]
