include = "signoff/rpq.limits.toml"
design = "design.json"

[files]
synth = "build/rpq/synth/rpq.v"
def = "build/rpq/final.def"
gds = "build/rpq/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rpq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rpq_shift.sdc"]

[timing]
max_slew_ns = 0.150

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["macros/fakeregfile_64x64.sv"]

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "core reset from outside, asserted asynchronously and released through its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["axi_rst_n"]
reason = "axi reset from outside, asserted asynchronously and released through its two-flop synchronizer"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan and are stitched after the first global placement"

# bumps on a 43.2 um checkerboard, rows 21.6 um apart alternating VDD and VSS; each rail is fed at three points
# along the M9 strap under each 16 um pad
[power]
sources.VDD = [
  ["M9", 6.28, 10.20], ["M9", 6.28, 16.20], ["M9", 6.28, 22.20],
  ["M9", 49.48, 10.20], ["M9", 49.48, 16.20], ["M9", 49.48, 22.20],
  ["M9", 92.68, 10.20], ["M9", 92.68, 16.20], ["M9", 92.68, 22.20],
  ["M9", 135.88, 10.20], ["M9", 135.88, 16.20], ["M9", 135.88, 22.20],
  ["M9", 179.08, 10.20], ["M9", 179.08, 16.20], ["M9", 179.08, 22.20],
  ["M9", 6.28, 53.40], ["M9", 6.28, 59.40], ["M9", 6.28, 65.40],
  ["M9", 49.48, 53.40], ["M9", 49.48, 59.40], ["M9", 49.48, 65.40],
  ["M9", 92.68, 53.40], ["M9", 92.68, 59.40], ["M9", 92.68, 65.40],
  ["M9", 135.88, 53.40], ["M9", 135.88, 59.40], ["M9", 135.88, 65.40],
  ["M9", 179.08, 53.40], ["M9", 179.08, 59.40], ["M9", 179.08, 65.40],
  ["M9", 6.28, 96.60], ["M9", 6.28, 102.60], ["M9", 6.28, 108.60],
  ["M9", 49.48, 96.60], ["M9", 49.48, 102.60], ["M9", 49.48, 108.60],
  ["M9", 92.68, 96.60], ["M9", 92.68, 102.60], ["M9", 92.68, 108.60],
  ["M9", 135.88, 96.60], ["M9", 135.88, 102.60], ["M9", 135.88, 108.60],
  ["M9", 179.08, 96.60], ["M9", 179.08, 102.60], ["M9", 179.08, 108.60],
]
sources.VSS = [
  ["M9", 24.68, 31.80], ["M9", 24.68, 37.80], ["M9", 24.68, 43.80],
  ["M9", 67.88, 31.80], ["M9", 67.88, 37.80], ["M9", 67.88, 43.80],
  ["M9", 111.08, 31.80], ["M9", 111.08, 37.80], ["M9", 111.08, 43.80],
  ["M9", 154.28, 31.80], ["M9", 154.28, 37.80], ["M9", 154.28, 43.80],
  ["M9", 24.68, 75.00], ["M9", 24.68, 81.00], ["M9", 24.68, 87.00],
  ["M9", 67.88, 75.00], ["M9", 67.88, 81.00], ["M9", 67.88, 87.00],
  ["M9", 111.08, 75.00], ["M9", 111.08, 81.00], ["M9", 111.08, 87.00],
  ["M9", 154.28, 75.00], ["M9", 154.28, 81.00], ["M9", 154.28, 87.00],
  ["M9", 24.68, 118.20], ["M9", 24.68, 124.20], ["M9", 24.68, 130.20],
  ["M9", 67.88, 118.20], ["M9", 67.88, 124.20], ["M9", 67.88, 130.20],
  ["M9", 111.08, 118.20], ["M9", 111.08, 124.20], ["M9", 111.08, 130.20],
  ["M9", 154.28, 118.20], ["M9", 154.28, 124.20], ["M9", 154.28, 130.20],
]
