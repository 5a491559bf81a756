include = "signoff/meander_btb.limits.toml"
design = "designs/meander_btb_eco.json"
patience = 3

# The layout is the released top's with the fix in metal, and the netlist
# that the equivalence check holds it to is the synthesis of the patched RTL.
[files]
synth = "build/eco/synth.v"
def = "build/meander_btb_eco/final.def"
gds = "build/meander_btb_eco/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/meander_btb.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/meander_btb.shift.sdc"]

# In mode func the scan ports are static, since the test controller holds
# them while scan_en is 0. The inputs get a token budget of 100 ps, and the
# outputs, which leave the banks' chains through lockup latches that open on
# the falling edge, one of 10 ps.
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.1]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.01]

# The fix leaves the grid as it is, so the feed points are the released
# top's, which scripts/bump_sources.py wrote from the grid step's bump sites.
[power]
sources.VDD = [
    ["M9", 8.000, 18.550],
    ["M9", 8.000, 20.550],
    ["M9", 8.000, 22.550],
    ["M9", 8.000, 24.550],
    ["M9", 8.000, 26.550],
    ["M9", 8.000, 28.550],
    ["M9", 8.000, 30.550],
    ["M9", 8.000, 32.550],
    ["M9", 14.400, 18.550],
    ["M9", 14.400, 20.550],
    ["M9", 14.400, 22.550],
    ["M9", 14.400, 24.550],
    ["M9", 14.400, 26.550],
    ["M9", 14.400, 28.550],
    ["M9", 14.400, 30.550],
    ["M9", 14.400, 32.550],
    ["M9", 20.800, 18.550],
    ["M9", 20.800, 20.550],
    ["M9", 20.800, 22.550],
    ["M9", 20.800, 24.550],
    ["M9", 20.800, 26.550],
    ["M9", 20.800, 28.550],
    ["M9", 20.800, 30.550],
    ["M9", 20.800, 32.550],
    ["M9", 8.000, 68.550],
    ["M9", 8.000, 70.550],
    ["M9", 8.000, 72.550],
    ["M9", 8.000, 74.550],
    ["M9", 8.000, 76.550],
    ["M9", 8.000, 78.550],
    ["M9", 8.000, 80.550],
    ["M9", 8.000, 82.550],
    ["M9", 14.400, 68.550],
    ["M9", 14.400, 70.550],
    ["M9", 14.400, 72.550],
    ["M9", 14.400, 74.550],
    ["M9", 14.400, 76.550],
    ["M9", 14.400, 78.550],
    ["M9", 14.400, 80.550],
    ["M9", 14.400, 82.550],
    ["M9", 20.800, 68.550],
    ["M9", 20.800, 70.550],
    ["M9", 20.800, 72.550],
    ["M9", 20.800, 74.550],
    ["M9", 20.800, 76.550],
    ["M9", 20.800, 78.550],
    ["M9", 20.800, 80.550],
    ["M9", 20.800, 82.550],
    ["M9", 8.000, 118.550],
    ["M9", 8.000, 120.550],
    ["M9", 8.000, 122.550],
    ["M9", 8.000, 124.550],
    ["M9", 8.000, 126.550],
    ["M9", 8.000, 128.550],
    ["M9", 8.000, 130.550],
    ["M9", 8.000, 132.550],
    ["M9", 14.400, 118.550],
    ["M9", 14.400, 120.550],
    ["M9", 14.400, 122.550],
    ["M9", 14.400, 124.550],
    ["M9", 14.400, 126.550],
    ["M9", 14.400, 128.550],
    ["M9", 14.400, 130.550],
    ["M9", 14.400, 132.550],
    ["M9", 20.800, 118.550],
    ["M9", 20.800, 120.550],
    ["M9", 20.800, 122.550],
    ["M9", 20.800, 124.550],
    ["M9", 20.800, 126.550],
    ["M9", 20.800, 128.550],
    ["M9", 20.800, 130.550],
    ["M9", 20.800, 132.550],
    ["M9", 8.000, 168.550],
    ["M9", 8.000, 170.550],
    ["M9", 8.000, 172.550],
    ["M9", 8.000, 174.550],
    ["M9", 8.000, 176.550],
    ["M9", 8.000, 178.550],
    ["M9", 8.000, 180.550],
    ["M9", 8.000, 182.550],
    ["M9", 14.400, 168.550],
    ["M9", 14.400, 170.550],
    ["M9", 14.400, 172.550],
    ["M9", 14.400, 174.550],
    ["M9", 14.400, 176.550],
    ["M9", 14.400, 178.550],
    ["M9", 14.400, 180.550],
    ["M9", 14.400, 182.550],
    ["M9", 20.800, 168.550],
    ["M9", 20.800, 170.550],
    ["M9", 20.800, 172.550],
    ["M9", 20.800, 174.550],
    ["M9", 20.800, 176.550],
    ["M9", 20.800, 178.550],
    ["M9", 20.800, 180.550],
    ["M9", 20.800, 182.550],
    ["M9", 8.000, 218.550],
    ["M9", 8.000, 220.550],
    ["M9", 8.000, 222.550],
    ["M9", 8.000, 224.550],
    ["M9", 8.000, 226.550],
    ["M9", 8.000, 228.550],
    ["M9", 8.000, 230.550],
    ["M9", 8.000, 232.550],
    ["M9", 14.400, 218.550],
    ["M9", 14.400, 220.550],
    ["M9", 14.400, 222.550],
    ["M9", 14.400, 224.550],
    ["M9", 14.400, 226.550],
    ["M9", 14.400, 228.550],
    ["M9", 14.400, 230.550],
    ["M9", 14.400, 232.550],
    ["M9", 20.800, 218.550],
    ["M9", 20.800, 220.550],
    ["M9", 20.800, 222.550],
    ["M9", 20.800, 224.550],
    ["M9", 20.800, 226.550],
    ["M9", 20.800, 228.550],
    ["M9", 20.800, 230.550],
    ["M9", 20.800, 232.550],
    ["M9", 59.200, 18.550],
    ["M9", 59.200, 20.550],
    ["M9", 59.200, 22.550],
    ["M9", 59.200, 24.550],
    ["M9", 59.200, 26.550],
    ["M9", 59.200, 28.550],
    ["M9", 59.200, 30.550],
    ["M9", 59.200, 32.550],
    ["M9", 65.600, 18.550],
    ["M9", 65.600, 20.550],
    ["M9", 65.600, 22.550],
    ["M9", 65.600, 24.550],
    ["M9", 65.600, 26.550],
    ["M9", 65.600, 28.550],
    ["M9", 65.600, 30.550],
    ["M9", 65.600, 32.550],
    ["M9", 59.200, 68.550],
    ["M9", 59.200, 70.550],
    ["M9", 59.200, 72.550],
    ["M9", 59.200, 74.550],
    ["M9", 59.200, 76.550],
    ["M9", 59.200, 78.550],
    ["M9", 59.200, 80.550],
    ["M9", 59.200, 82.550],
    ["M9", 65.600, 68.550],
    ["M9", 65.600, 70.550],
    ["M9", 65.600, 72.550],
    ["M9", 65.600, 74.550],
    ["M9", 65.600, 76.550],
    ["M9", 65.600, 78.550],
    ["M9", 65.600, 80.550],
    ["M9", 65.600, 82.550],
    ["M9", 59.200, 118.550],
    ["M9", 59.200, 120.550],
    ["M9", 59.200, 122.550],
    ["M9", 59.200, 124.550],
    ["M9", 59.200, 126.550],
    ["M9", 59.200, 128.550],
    ["M9", 59.200, 130.550],
    ["M9", 59.200, 132.550],
    ["M9", 65.600, 118.550],
    ["M9", 65.600, 120.550],
    ["M9", 65.600, 122.550],
    ["M9", 65.600, 124.550],
    ["M9", 65.600, 126.550],
    ["M9", 65.600, 128.550],
    ["M9", 65.600, 130.550],
    ["M9", 65.600, 132.550],
    ["M9", 59.200, 168.550],
    ["M9", 59.200, 170.550],
    ["M9", 59.200, 172.550],
    ["M9", 59.200, 174.550],
    ["M9", 59.200, 176.550],
    ["M9", 59.200, 178.550],
    ["M9", 59.200, 180.550],
    ["M9", 59.200, 182.550],
    ["M9", 65.600, 168.550],
    ["M9", 65.600, 170.550],
    ["M9", 65.600, 172.550],
    ["M9", 65.600, 174.550],
    ["M9", 65.600, 176.550],
    ["M9", 65.600, 178.550],
    ["M9", 65.600, 180.550],
    ["M9", 65.600, 182.550],
    ["M9", 59.200, 218.550],
    ["M9", 59.200, 220.550],
    ["M9", 59.200, 222.550],
    ["M9", 59.200, 224.550],
    ["M9", 59.200, 226.550],
    ["M9", 59.200, 228.550],
    ["M9", 59.200, 230.550],
    ["M9", 59.200, 232.550],
    ["M9", 65.600, 218.550],
    ["M9", 65.600, 220.550],
    ["M9", 65.600, 222.550],
    ["M9", 65.600, 224.550],
    ["M9", 65.600, 226.550],
    ["M9", 65.600, 228.550],
    ["M9", 65.600, 230.550],
    ["M9", 65.600, 232.550],
    ["M9", 110.400, 18.550],
    ["M9", 110.400, 20.550],
    ["M9", 110.400, 22.550],
    ["M9", 110.400, 24.550],
    ["M9", 110.400, 26.550],
    ["M9", 110.400, 28.550],
    ["M9", 110.400, 30.550],
    ["M9", 110.400, 32.550],
    ["M9", 116.800, 18.550],
    ["M9", 116.800, 20.550],
    ["M9", 116.800, 22.550],
    ["M9", 116.800, 24.550],
    ["M9", 116.800, 26.550],
    ["M9", 116.800, 28.550],
    ["M9", 116.800, 30.550],
    ["M9", 116.800, 32.550],
    ["M9", 110.400, 68.550],
    ["M9", 110.400, 70.550],
    ["M9", 110.400, 72.550],
    ["M9", 110.400, 74.550],
    ["M9", 110.400, 76.550],
    ["M9", 110.400, 78.550],
    ["M9", 110.400, 80.550],
    ["M9", 110.400, 82.550],
    ["M9", 116.800, 68.550],
    ["M9", 116.800, 70.550],
    ["M9", 116.800, 72.550],
    ["M9", 116.800, 74.550],
    ["M9", 116.800, 76.550],
    ["M9", 116.800, 78.550],
    ["M9", 116.800, 80.550],
    ["M9", 116.800, 82.550],
    ["M9", 110.400, 118.550],
    ["M9", 110.400, 120.550],
    ["M9", 110.400, 122.550],
    ["M9", 110.400, 124.550],
    ["M9", 110.400, 126.550],
    ["M9", 110.400, 128.550],
    ["M9", 110.400, 130.550],
    ["M9", 110.400, 132.550],
    ["M9", 116.800, 118.550],
    ["M9", 116.800, 120.550],
    ["M9", 116.800, 122.550],
    ["M9", 116.800, 124.550],
    ["M9", 116.800, 126.550],
    ["M9", 116.800, 128.550],
    ["M9", 116.800, 130.550],
    ["M9", 116.800, 132.550],
    ["M9", 110.400, 168.550],
    ["M9", 110.400, 170.550],
    ["M9", 110.400, 172.550],
    ["M9", 110.400, 174.550],
    ["M9", 110.400, 176.550],
    ["M9", 110.400, 178.550],
    ["M9", 110.400, 180.550],
    ["M9", 110.400, 182.550],
    ["M9", 116.800, 168.550],
    ["M9", 116.800, 170.550],
    ["M9", 116.800, 172.550],
    ["M9", 116.800, 174.550],
    ["M9", 116.800, 176.550],
    ["M9", 116.800, 178.550],
    ["M9", 116.800, 180.550],
    ["M9", 116.800, 182.550],
    ["M9", 110.400, 218.550],
    ["M9", 110.400, 220.550],
    ["M9", 110.400, 222.550],
    ["M9", 110.400, 224.550],
    ["M9", 110.400, 226.550],
    ["M9", 110.400, 228.550],
    ["M9", 110.400, 230.550],
    ["M9", 110.400, 232.550],
    ["M9", 116.800, 218.550],
    ["M9", 116.800, 220.550],
    ["M9", 116.800, 222.550],
    ["M9", 116.800, 224.550],
    ["M9", 116.800, 226.550],
    ["M9", 116.800, 228.550],
    ["M9", 116.800, 230.550],
    ["M9", 116.800, 232.550],
    ["M9", 155.200, 18.550],
    ["M9", 155.200, 20.550],
    ["M9", 155.200, 22.550],
    ["M9", 155.200, 24.550],
    ["M9", 155.200, 26.550],
    ["M9", 155.200, 28.550],
    ["M9", 155.200, 30.550],
    ["M9", 155.200, 32.550],
    ["M9", 161.600, 18.550],
    ["M9", 161.600, 20.550],
    ["M9", 161.600, 22.550],
    ["M9", 161.600, 24.550],
    ["M9", 161.600, 26.550],
    ["M9", 161.600, 28.550],
    ["M9", 161.600, 30.550],
    ["M9", 161.600, 32.550],
    ["M9", 168.000, 18.550],
    ["M9", 168.000, 20.550],
    ["M9", 168.000, 22.550],
    ["M9", 168.000, 24.550],
    ["M9", 168.000, 26.550],
    ["M9", 168.000, 28.550],
    ["M9", 168.000, 30.550],
    ["M9", 168.000, 32.550],
    ["M9", 155.200, 68.550],
    ["M9", 155.200, 70.550],
    ["M9", 155.200, 72.550],
    ["M9", 155.200, 74.550],
    ["M9", 155.200, 76.550],
    ["M9", 155.200, 78.550],
    ["M9", 155.200, 80.550],
    ["M9", 155.200, 82.550],
    ["M9", 161.600, 68.550],
    ["M9", 161.600, 70.550],
    ["M9", 161.600, 72.550],
    ["M9", 161.600, 74.550],
    ["M9", 161.600, 76.550],
    ["M9", 161.600, 78.550],
    ["M9", 161.600, 80.550],
    ["M9", 161.600, 82.550],
    ["M9", 168.000, 68.550],
    ["M9", 168.000, 70.550],
    ["M9", 168.000, 72.550],
    ["M9", 168.000, 74.550],
    ["M9", 168.000, 76.550],
    ["M9", 168.000, 78.550],
    ["M9", 168.000, 80.550],
    ["M9", 168.000, 82.550],
    ["M9", 155.200, 118.550],
    ["M9", 155.200, 120.550],
    ["M9", 155.200, 122.550],
    ["M9", 155.200, 124.550],
    ["M9", 155.200, 126.550],
    ["M9", 155.200, 128.550],
    ["M9", 155.200, 130.550],
    ["M9", 155.200, 132.550],
    ["M9", 161.600, 118.550],
    ["M9", 161.600, 120.550],
    ["M9", 161.600, 122.550],
    ["M9", 161.600, 124.550],
    ["M9", 161.600, 126.550],
    ["M9", 161.600, 128.550],
    ["M9", 161.600, 130.550],
    ["M9", 161.600, 132.550],
    ["M9", 168.000, 118.550],
    ["M9", 168.000, 120.550],
    ["M9", 168.000, 122.550],
    ["M9", 168.000, 124.550],
    ["M9", 168.000, 126.550],
    ["M9", 168.000, 128.550],
    ["M9", 168.000, 130.550],
    ["M9", 168.000, 132.550],
    ["M9", 155.200, 168.550],
    ["M9", 155.200, 170.550],
    ["M9", 155.200, 172.550],
    ["M9", 155.200, 174.550],
    ["M9", 155.200, 176.550],
    ["M9", 155.200, 178.550],
    ["M9", 155.200, 180.550],
    ["M9", 155.200, 182.550],
    ["M9", 161.600, 168.550],
    ["M9", 161.600, 170.550],
    ["M9", 161.600, 172.550],
    ["M9", 161.600, 174.550],
    ["M9", 161.600, 176.550],
    ["M9", 161.600, 178.550],
    ["M9", 161.600, 180.550],
    ["M9", 161.600, 182.550],
    ["M9", 168.000, 168.550],
    ["M9", 168.000, 170.550],
    ["M9", 168.000, 172.550],
    ["M9", 168.000, 174.550],
    ["M9", 168.000, 176.550],
    ["M9", 168.000, 178.550],
    ["M9", 168.000, 180.550],
    ["M9", 168.000, 182.550],
    ["M9", 155.200, 218.550],
    ["M9", 155.200, 220.550],
    ["M9", 155.200, 222.550],
    ["M9", 155.200, 224.550],
    ["M9", 155.200, 226.550],
    ["M9", 155.200, 228.550],
    ["M9", 155.200, 230.550],
    ["M9", 155.200, 232.550],
    ["M9", 161.600, 218.550],
    ["M9", 161.600, 220.550],
    ["M9", 161.600, 222.550],
    ["M9", 161.600, 224.550],
    ["M9", 161.600, 226.550],
    ["M9", 161.600, 228.550],
    ["M9", 161.600, 230.550],
    ["M9", 161.600, 232.550],
    ["M9", 168.000, 218.550],
    ["M9", 168.000, 220.550],
    ["M9", 168.000, 222.550],
    ["M9", 168.000, 224.550],
    ["M9", 168.000, 226.550],
    ["M9", 168.000, 228.550],
    ["M9", 168.000, 230.550],
    ["M9", 168.000, 232.550],
    ["M9", 206.400, 18.550],
    ["M9", 206.400, 20.550],
    ["M9", 206.400, 22.550],
    ["M9", 206.400, 24.550],
    ["M9", 206.400, 26.550],
    ["M9", 206.400, 28.550],
    ["M9", 206.400, 30.550],
    ["M9", 206.400, 32.550],
    ["M9", 212.800, 18.550],
    ["M9", 212.800, 20.550],
    ["M9", 212.800, 22.550],
    ["M9", 212.800, 24.550],
    ["M9", 212.800, 26.550],
    ["M9", 212.800, 28.550],
    ["M9", 212.800, 30.550],
    ["M9", 212.800, 32.550],
    ["M9", 219.200, 18.550],
    ["M9", 219.200, 20.550],
    ["M9", 219.200, 22.550],
    ["M9", 219.200, 24.550],
    ["M9", 219.200, 26.550],
    ["M9", 219.200, 28.550],
    ["M9", 219.200, 30.550],
    ["M9", 219.200, 32.550],
    ["M9", 206.400, 68.550],
    ["M9", 206.400, 70.550],
    ["M9", 206.400, 72.550],
    ["M9", 206.400, 74.550],
    ["M9", 206.400, 76.550],
    ["M9", 206.400, 78.550],
    ["M9", 206.400, 80.550],
    ["M9", 206.400, 82.550],
    ["M9", 212.800, 68.550],
    ["M9", 212.800, 70.550],
    ["M9", 212.800, 72.550],
    ["M9", 212.800, 74.550],
    ["M9", 212.800, 76.550],
    ["M9", 212.800, 78.550],
    ["M9", 212.800, 80.550],
    ["M9", 212.800, 82.550],
    ["M9", 219.200, 68.550],
    ["M9", 219.200, 70.550],
    ["M9", 219.200, 72.550],
    ["M9", 219.200, 74.550],
    ["M9", 219.200, 76.550],
    ["M9", 219.200, 78.550],
    ["M9", 219.200, 80.550],
    ["M9", 219.200, 82.550],
    ["M9", 206.400, 118.550],
    ["M9", 206.400, 120.550],
    ["M9", 206.400, 122.550],
    ["M9", 206.400, 124.550],
    ["M9", 206.400, 126.550],
    ["M9", 206.400, 128.550],
    ["M9", 206.400, 130.550],
    ["M9", 206.400, 132.550],
    ["M9", 212.800, 118.550],
    ["M9", 212.800, 120.550],
    ["M9", 212.800, 122.550],
    ["M9", 212.800, 124.550],
    ["M9", 212.800, 126.550],
    ["M9", 212.800, 128.550],
    ["M9", 212.800, 130.550],
    ["M9", 212.800, 132.550],
    ["M9", 219.200, 118.550],
    ["M9", 219.200, 120.550],
    ["M9", 219.200, 122.550],
    ["M9", 219.200, 124.550],
    ["M9", 219.200, 126.550],
    ["M9", 219.200, 128.550],
    ["M9", 219.200, 130.550],
    ["M9", 219.200, 132.550],
    ["M9", 206.400, 168.550],
    ["M9", 206.400, 170.550],
    ["M9", 206.400, 172.550],
    ["M9", 206.400, 174.550],
    ["M9", 206.400, 176.550],
    ["M9", 206.400, 178.550],
    ["M9", 206.400, 180.550],
    ["M9", 206.400, 182.550],
    ["M9", 212.800, 168.550],
    ["M9", 212.800, 170.550],
    ["M9", 212.800, 172.550],
    ["M9", 212.800, 174.550],
    ["M9", 212.800, 176.550],
    ["M9", 212.800, 178.550],
    ["M9", 212.800, 180.550],
    ["M9", 212.800, 182.550],
    ["M9", 219.200, 168.550],
    ["M9", 219.200, 170.550],
    ["M9", 219.200, 172.550],
    ["M9", 219.200, 174.550],
    ["M9", 219.200, 176.550],
    ["M9", 219.200, 178.550],
    ["M9", 219.200, 180.550],
    ["M9", 219.200, 182.550],
    ["M9", 206.400, 218.550],
    ["M9", 206.400, 220.550],
    ["M9", 206.400, 222.550],
    ["M9", 206.400, 224.550],
    ["M9", 206.400, 226.550],
    ["M9", 206.400, 228.550],
    ["M9", 206.400, 230.550],
    ["M9", 206.400, 232.550],
    ["M9", 212.800, 218.550],
    ["M9", 212.800, 220.550],
    ["M9", 212.800, 222.550],
    ["M9", 212.800, 224.550],
    ["M9", 212.800, 226.550],
    ["M9", 212.800, 228.550],
    ["M9", 212.800, 230.550],
    ["M9", 212.800, 232.550],
    ["M9", 219.200, 218.550],
    ["M9", 219.200, 220.550],
    ["M9", 219.200, 222.550],
    ["M9", 219.200, 224.550],
    ["M9", 219.200, 226.550],
    ["M9", 219.200, 228.550],
    ["M9", 219.200, 230.550],
    ["M9", 219.200, 232.550],
    ["M9", 257.600, 18.550],
    ["M9", 257.600, 20.550],
    ["M9", 257.600, 22.550],
    ["M9", 257.600, 24.550],
    ["M9", 257.600, 26.550],
    ["M9", 257.600, 28.550],
    ["M9", 257.600, 30.550],
    ["M9", 257.600, 32.550],
    ["M9", 264.000, 18.550],
    ["M9", 264.000, 20.550],
    ["M9", 264.000, 22.550],
    ["M9", 264.000, 24.550],
    ["M9", 264.000, 26.550],
    ["M9", 264.000, 28.550],
    ["M9", 264.000, 30.550],
    ["M9", 264.000, 32.550],
    ["M9", 270.400, 18.550],
    ["M9", 270.400, 20.550],
    ["M9", 270.400, 22.550],
    ["M9", 270.400, 24.550],
    ["M9", 270.400, 26.550],
    ["M9", 270.400, 28.550],
    ["M9", 270.400, 30.550],
    ["M9", 270.400, 32.550],
    ["M9", 257.600, 68.550],
    ["M9", 257.600, 70.550],
    ["M9", 257.600, 72.550],
    ["M9", 257.600, 74.550],
    ["M9", 257.600, 76.550],
    ["M9", 257.600, 78.550],
    ["M9", 257.600, 80.550],
    ["M9", 257.600, 82.550],
    ["M9", 264.000, 68.550],
    ["M9", 264.000, 70.550],
    ["M9", 264.000, 72.550],
    ["M9", 264.000, 74.550],
    ["M9", 264.000, 76.550],
    ["M9", 264.000, 78.550],
    ["M9", 264.000, 80.550],
    ["M9", 264.000, 82.550],
    ["M9", 270.400, 68.550],
    ["M9", 270.400, 70.550],
    ["M9", 270.400, 72.550],
    ["M9", 270.400, 74.550],
    ["M9", 270.400, 76.550],
    ["M9", 270.400, 78.550],
    ["M9", 270.400, 80.550],
    ["M9", 270.400, 82.550],
    ["M9", 257.600, 118.550],
    ["M9", 257.600, 120.550],
    ["M9", 257.600, 122.550],
    ["M9", 257.600, 124.550],
    ["M9", 257.600, 126.550],
    ["M9", 257.600, 128.550],
    ["M9", 257.600, 130.550],
    ["M9", 257.600, 132.550],
    ["M9", 264.000, 118.550],
    ["M9", 264.000, 120.550],
    ["M9", 264.000, 122.550],
    ["M9", 264.000, 124.550],
    ["M9", 264.000, 126.550],
    ["M9", 264.000, 128.550],
    ["M9", 264.000, 130.550],
    ["M9", 264.000, 132.550],
    ["M9", 270.400, 118.550],
    ["M9", 270.400, 120.550],
    ["M9", 270.400, 122.550],
    ["M9", 270.400, 124.550],
    ["M9", 270.400, 126.550],
    ["M9", 270.400, 128.550],
    ["M9", 270.400, 130.550],
    ["M9", 270.400, 132.550],
    ["M9", 257.600, 168.550],
    ["M9", 257.600, 170.550],
    ["M9", 257.600, 172.550],
    ["M9", 257.600, 174.550],
    ["M9", 257.600, 176.550],
    ["M9", 257.600, 178.550],
    ["M9", 257.600, 180.550],
    ["M9", 257.600, 182.550],
    ["M9", 264.000, 168.550],
    ["M9", 264.000, 170.550],
    ["M9", 264.000, 172.550],
    ["M9", 264.000, 174.550],
    ["M9", 264.000, 176.550],
    ["M9", 264.000, 178.550],
    ["M9", 264.000, 180.550],
    ["M9", 264.000, 182.550],
    ["M9", 270.400, 168.550],
    ["M9", 270.400, 170.550],
    ["M9", 270.400, 172.550],
    ["M9", 270.400, 174.550],
    ["M9", 270.400, 176.550],
    ["M9", 270.400, 178.550],
    ["M9", 270.400, 180.550],
    ["M9", 270.400, 182.550],
    ["M9", 257.600, 218.550],
    ["M9", 257.600, 220.550],
    ["M9", 257.600, 222.550],
    ["M9", 257.600, 224.550],
    ["M9", 257.600, 226.550],
    ["M9", 257.600, 228.550],
    ["M9", 257.600, 230.550],
    ["M9", 257.600, 232.550],
    ["M9", 264.000, 218.550],
    ["M9", 264.000, 220.550],
    ["M9", 264.000, 222.550],
    ["M9", 264.000, 224.550],
    ["M9", 264.000, 226.550],
    ["M9", 264.000, 228.550],
    ["M9", 264.000, 230.550],
    ["M9", 264.000, 232.550],
    ["M9", 270.400, 218.550],
    ["M9", 270.400, 220.550],
    ["M9", 270.400, 222.550],
    ["M9", 270.400, 224.550],
    ["M9", 270.400, 226.550],
    ["M9", 270.400, 228.550],
    ["M9", 270.400, 230.550],
    ["M9", 270.400, 232.550],
]
sources.VSS = [
    ["M9", 30.400, 18.550],
    ["M9", 30.400, 20.550],
    ["M9", 30.400, 22.550],
    ["M9", 30.400, 24.550],
    ["M9", 30.400, 26.550],
    ["M9", 30.400, 28.550],
    ["M9", 30.400, 30.550],
    ["M9", 30.400, 32.550],
    ["M9", 36.800, 18.550],
    ["M9", 36.800, 20.550],
    ["M9", 36.800, 22.550],
    ["M9", 36.800, 24.550],
    ["M9", 36.800, 26.550],
    ["M9", 36.800, 28.550],
    ["M9", 36.800, 30.550],
    ["M9", 36.800, 32.550],
    ["M9", 43.200, 18.550],
    ["M9", 43.200, 20.550],
    ["M9", 43.200, 22.550],
    ["M9", 43.200, 24.550],
    ["M9", 43.200, 26.550],
    ["M9", 43.200, 28.550],
    ["M9", 43.200, 30.550],
    ["M9", 43.200, 32.550],
    ["M9", 30.400, 68.550],
    ["M9", 30.400, 70.550],
    ["M9", 30.400, 72.550],
    ["M9", 30.400, 74.550],
    ["M9", 30.400, 76.550],
    ["M9", 30.400, 78.550],
    ["M9", 30.400, 80.550],
    ["M9", 30.400, 82.550],
    ["M9", 36.800, 68.550],
    ["M9", 36.800, 70.550],
    ["M9", 36.800, 72.550],
    ["M9", 36.800, 74.550],
    ["M9", 36.800, 76.550],
    ["M9", 36.800, 78.550],
    ["M9", 36.800, 80.550],
    ["M9", 36.800, 82.550],
    ["M9", 43.200, 68.550],
    ["M9", 43.200, 70.550],
    ["M9", 43.200, 72.550],
    ["M9", 43.200, 74.550],
    ["M9", 43.200, 76.550],
    ["M9", 43.200, 78.550],
    ["M9", 43.200, 80.550],
    ["M9", 43.200, 82.550],
    ["M9", 30.400, 118.550],
    ["M9", 30.400, 120.550],
    ["M9", 30.400, 122.550],
    ["M9", 30.400, 124.550],
    ["M9", 30.400, 126.550],
    ["M9", 30.400, 128.550],
    ["M9", 30.400, 130.550],
    ["M9", 30.400, 132.550],
    ["M9", 36.800, 118.550],
    ["M9", 36.800, 120.550],
    ["M9", 36.800, 122.550],
    ["M9", 36.800, 124.550],
    ["M9", 36.800, 126.550],
    ["M9", 36.800, 128.550],
    ["M9", 36.800, 130.550],
    ["M9", 36.800, 132.550],
    ["M9", 43.200, 118.550],
    ["M9", 43.200, 120.550],
    ["M9", 43.200, 122.550],
    ["M9", 43.200, 124.550],
    ["M9", 43.200, 126.550],
    ["M9", 43.200, 128.550],
    ["M9", 43.200, 130.550],
    ["M9", 43.200, 132.550],
    ["M9", 30.400, 168.550],
    ["M9", 30.400, 170.550],
    ["M9", 30.400, 172.550],
    ["M9", 30.400, 174.550],
    ["M9", 30.400, 176.550],
    ["M9", 30.400, 178.550],
    ["M9", 30.400, 180.550],
    ["M9", 30.400, 182.550],
    ["M9", 36.800, 168.550],
    ["M9", 36.800, 170.550],
    ["M9", 36.800, 172.550],
    ["M9", 36.800, 174.550],
    ["M9", 36.800, 176.550],
    ["M9", 36.800, 178.550],
    ["M9", 36.800, 180.550],
    ["M9", 36.800, 182.550],
    ["M9", 43.200, 168.550],
    ["M9", 43.200, 170.550],
    ["M9", 43.200, 172.550],
    ["M9", 43.200, 174.550],
    ["M9", 43.200, 176.550],
    ["M9", 43.200, 178.550],
    ["M9", 43.200, 180.550],
    ["M9", 43.200, 182.550],
    ["M9", 30.400, 218.550],
    ["M9", 30.400, 220.550],
    ["M9", 30.400, 222.550],
    ["M9", 30.400, 224.550],
    ["M9", 30.400, 226.550],
    ["M9", 30.400, 228.550],
    ["M9", 30.400, 230.550],
    ["M9", 30.400, 232.550],
    ["M9", 36.800, 218.550],
    ["M9", 36.800, 220.550],
    ["M9", 36.800, 222.550],
    ["M9", 36.800, 224.550],
    ["M9", 36.800, 226.550],
    ["M9", 36.800, 228.550],
    ["M9", 36.800, 230.550],
    ["M9", 36.800, 232.550],
    ["M9", 43.200, 218.550],
    ["M9", 43.200, 220.550],
    ["M9", 43.200, 222.550],
    ["M9", 43.200, 224.550],
    ["M9", 43.200, 226.550],
    ["M9", 43.200, 228.550],
    ["M9", 43.200, 230.550],
    ["M9", 43.200, 232.550],
    ["M9", 81.600, 18.550],
    ["M9", 81.600, 20.550],
    ["M9", 81.600, 22.550],
    ["M9", 81.600, 24.550],
    ["M9", 81.600, 26.550],
    ["M9", 81.600, 28.550],
    ["M9", 81.600, 30.550],
    ["M9", 81.600, 32.550],
    ["M9", 88.000, 18.550],
    ["M9", 88.000, 20.550],
    ["M9", 88.000, 22.550],
    ["M9", 88.000, 24.550],
    ["M9", 88.000, 26.550],
    ["M9", 88.000, 28.550],
    ["M9", 88.000, 30.550],
    ["M9", 88.000, 32.550],
    ["M9", 94.400, 18.550],
    ["M9", 94.400, 20.550],
    ["M9", 94.400, 22.550],
    ["M9", 94.400, 24.550],
    ["M9", 94.400, 26.550],
    ["M9", 94.400, 28.550],
    ["M9", 94.400, 30.550],
    ["M9", 94.400, 32.550],
    ["M9", 81.600, 68.550],
    ["M9", 81.600, 70.550],
    ["M9", 81.600, 72.550],
    ["M9", 81.600, 74.550],
    ["M9", 81.600, 76.550],
    ["M9", 81.600, 78.550],
    ["M9", 81.600, 80.550],
    ["M9", 81.600, 82.550],
    ["M9", 88.000, 68.550],
    ["M9", 88.000, 70.550],
    ["M9", 88.000, 72.550],
    ["M9", 88.000, 74.550],
    ["M9", 88.000, 76.550],
    ["M9", 88.000, 78.550],
    ["M9", 88.000, 80.550],
    ["M9", 88.000, 82.550],
    ["M9", 94.400, 68.550],
    ["M9", 94.400, 70.550],
    ["M9", 94.400, 72.550],
    ["M9", 94.400, 74.550],
    ["M9", 94.400, 76.550],
    ["M9", 94.400, 78.550],
    ["M9", 94.400, 80.550],
    ["M9", 94.400, 82.550],
    ["M9", 81.600, 118.550],
    ["M9", 81.600, 120.550],
    ["M9", 81.600, 122.550],
    ["M9", 81.600, 124.550],
    ["M9", 81.600, 126.550],
    ["M9", 81.600, 128.550],
    ["M9", 81.600, 130.550],
    ["M9", 81.600, 132.550],
    ["M9", 88.000, 118.550],
    ["M9", 88.000, 120.550],
    ["M9", 88.000, 122.550],
    ["M9", 88.000, 124.550],
    ["M9", 88.000, 126.550],
    ["M9", 88.000, 128.550],
    ["M9", 88.000, 130.550],
    ["M9", 88.000, 132.550],
    ["M9", 94.400, 118.550],
    ["M9", 94.400, 120.550],
    ["M9", 94.400, 122.550],
    ["M9", 94.400, 124.550],
    ["M9", 94.400, 126.550],
    ["M9", 94.400, 128.550],
    ["M9", 94.400, 130.550],
    ["M9", 94.400, 132.550],
    ["M9", 81.600, 168.550],
    ["M9", 81.600, 170.550],
    ["M9", 81.600, 172.550],
    ["M9", 81.600, 174.550],
    ["M9", 81.600, 176.550],
    ["M9", 81.600, 178.550],
    ["M9", 81.600, 180.550],
    ["M9", 81.600, 182.550],
    ["M9", 88.000, 168.550],
    ["M9", 88.000, 170.550],
    ["M9", 88.000, 172.550],
    ["M9", 88.000, 174.550],
    ["M9", 88.000, 176.550],
    ["M9", 88.000, 178.550],
    ["M9", 88.000, 180.550],
    ["M9", 88.000, 182.550],
    ["M9", 94.400, 168.550],
    ["M9", 94.400, 170.550],
    ["M9", 94.400, 172.550],
    ["M9", 94.400, 174.550],
    ["M9", 94.400, 176.550],
    ["M9", 94.400, 178.550],
    ["M9", 94.400, 180.550],
    ["M9", 94.400, 182.550],
    ["M9", 81.600, 218.550],
    ["M9", 81.600, 220.550],
    ["M9", 81.600, 222.550],
    ["M9", 81.600, 224.550],
    ["M9", 81.600, 226.550],
    ["M9", 81.600, 228.550],
    ["M9", 81.600, 230.550],
    ["M9", 81.600, 232.550],
    ["M9", 88.000, 218.550],
    ["M9", 88.000, 220.550],
    ["M9", 88.000, 222.550],
    ["M9", 88.000, 224.550],
    ["M9", 88.000, 226.550],
    ["M9", 88.000, 228.550],
    ["M9", 88.000, 230.550],
    ["M9", 88.000, 232.550],
    ["M9", 94.400, 218.550],
    ["M9", 94.400, 220.550],
    ["M9", 94.400, 222.550],
    ["M9", 94.400, 224.550],
    ["M9", 94.400, 226.550],
    ["M9", 94.400, 228.550],
    ["M9", 94.400, 230.550],
    ["M9", 94.400, 232.550],
    ["M9", 132.800, 18.550],
    ["M9", 132.800, 20.550],
    ["M9", 132.800, 22.550],
    ["M9", 132.800, 24.550],
    ["M9", 132.800, 26.550],
    ["M9", 132.800, 28.550],
    ["M9", 132.800, 30.550],
    ["M9", 132.800, 32.550],
    ["M9", 139.200, 18.550],
    ["M9", 139.200, 20.550],
    ["M9", 139.200, 22.550],
    ["M9", 139.200, 24.550],
    ["M9", 139.200, 26.550],
    ["M9", 139.200, 28.550],
    ["M9", 139.200, 30.550],
    ["M9", 139.200, 32.550],
    ["M9", 145.600, 18.550],
    ["M9", 145.600, 20.550],
    ["M9", 145.600, 22.550],
    ["M9", 145.600, 24.550],
    ["M9", 145.600, 26.550],
    ["M9", 145.600, 28.550],
    ["M9", 145.600, 30.550],
    ["M9", 145.600, 32.550],
    ["M9", 132.800, 68.550],
    ["M9", 132.800, 70.550],
    ["M9", 132.800, 72.550],
    ["M9", 132.800, 74.550],
    ["M9", 132.800, 76.550],
    ["M9", 132.800, 78.550],
    ["M9", 132.800, 80.550],
    ["M9", 132.800, 82.550],
    ["M9", 139.200, 68.550],
    ["M9", 139.200, 70.550],
    ["M9", 139.200, 72.550],
    ["M9", 139.200, 74.550],
    ["M9", 139.200, 76.550],
    ["M9", 139.200, 78.550],
    ["M9", 139.200, 80.550],
    ["M9", 139.200, 82.550],
    ["M9", 145.600, 68.550],
    ["M9", 145.600, 70.550],
    ["M9", 145.600, 72.550],
    ["M9", 145.600, 74.550],
    ["M9", 145.600, 76.550],
    ["M9", 145.600, 78.550],
    ["M9", 145.600, 80.550],
    ["M9", 145.600, 82.550],
    ["M9", 132.800, 118.550],
    ["M9", 132.800, 120.550],
    ["M9", 132.800, 122.550],
    ["M9", 132.800, 124.550],
    ["M9", 132.800, 126.550],
    ["M9", 132.800, 128.550],
    ["M9", 132.800, 130.550],
    ["M9", 132.800, 132.550],
    ["M9", 139.200, 118.550],
    ["M9", 139.200, 120.550],
    ["M9", 139.200, 122.550],
    ["M9", 139.200, 124.550],
    ["M9", 139.200, 126.550],
    ["M9", 139.200, 128.550],
    ["M9", 139.200, 130.550],
    ["M9", 139.200, 132.550],
    ["M9", 145.600, 118.550],
    ["M9", 145.600, 120.550],
    ["M9", 145.600, 122.550],
    ["M9", 145.600, 124.550],
    ["M9", 145.600, 126.550],
    ["M9", 145.600, 128.550],
    ["M9", 145.600, 130.550],
    ["M9", 145.600, 132.550],
    ["M9", 132.800, 168.550],
    ["M9", 132.800, 170.550],
    ["M9", 132.800, 172.550],
    ["M9", 132.800, 174.550],
    ["M9", 132.800, 176.550],
    ["M9", 132.800, 178.550],
    ["M9", 132.800, 180.550],
    ["M9", 132.800, 182.550],
    ["M9", 139.200, 168.550],
    ["M9", 139.200, 170.550],
    ["M9", 139.200, 172.550],
    ["M9", 139.200, 174.550],
    ["M9", 139.200, 176.550],
    ["M9", 139.200, 178.550],
    ["M9", 139.200, 180.550],
    ["M9", 139.200, 182.550],
    ["M9", 145.600, 168.550],
    ["M9", 145.600, 170.550],
    ["M9", 145.600, 172.550],
    ["M9", 145.600, 174.550],
    ["M9", 145.600, 176.550],
    ["M9", 145.600, 178.550],
    ["M9", 145.600, 180.550],
    ["M9", 145.600, 182.550],
    ["M9", 132.800, 218.550],
    ["M9", 132.800, 220.550],
    ["M9", 132.800, 222.550],
    ["M9", 132.800, 224.550],
    ["M9", 132.800, 226.550],
    ["M9", 132.800, 228.550],
    ["M9", 132.800, 230.550],
    ["M9", 132.800, 232.550],
    ["M9", 139.200, 218.550],
    ["M9", 139.200, 220.550],
    ["M9", 139.200, 222.550],
    ["M9", 139.200, 224.550],
    ["M9", 139.200, 226.550],
    ["M9", 139.200, 228.550],
    ["M9", 139.200, 230.550],
    ["M9", 139.200, 232.550],
    ["M9", 145.600, 218.550],
    ["M9", 145.600, 220.550],
    ["M9", 145.600, 222.550],
    ["M9", 145.600, 224.550],
    ["M9", 145.600, 226.550],
    ["M9", 145.600, 228.550],
    ["M9", 145.600, 230.550],
    ["M9", 145.600, 232.550],
    ["M9", 184.000, 18.550],
    ["M9", 184.000, 20.550],
    ["M9", 184.000, 22.550],
    ["M9", 184.000, 24.550],
    ["M9", 184.000, 26.550],
    ["M9", 184.000, 28.550],
    ["M9", 184.000, 30.550],
    ["M9", 184.000, 32.550],
    ["M9", 190.400, 18.550],
    ["M9", 190.400, 20.550],
    ["M9", 190.400, 22.550],
    ["M9", 190.400, 24.550],
    ["M9", 190.400, 26.550],
    ["M9", 190.400, 28.550],
    ["M9", 190.400, 30.550],
    ["M9", 190.400, 32.550],
    ["M9", 184.000, 68.550],
    ["M9", 184.000, 70.550],
    ["M9", 184.000, 72.550],
    ["M9", 184.000, 74.550],
    ["M9", 184.000, 76.550],
    ["M9", 184.000, 78.550],
    ["M9", 184.000, 80.550],
    ["M9", 184.000, 82.550],
    ["M9", 190.400, 68.550],
    ["M9", 190.400, 70.550],
    ["M9", 190.400, 72.550],
    ["M9", 190.400, 74.550],
    ["M9", 190.400, 76.550],
    ["M9", 190.400, 78.550],
    ["M9", 190.400, 80.550],
    ["M9", 190.400, 82.550],
    ["M9", 184.000, 118.550],
    ["M9", 184.000, 120.550],
    ["M9", 184.000, 122.550],
    ["M9", 184.000, 124.550],
    ["M9", 184.000, 126.550],
    ["M9", 184.000, 128.550],
    ["M9", 184.000, 130.550],
    ["M9", 184.000, 132.550],
    ["M9", 190.400, 118.550],
    ["M9", 190.400, 120.550],
    ["M9", 190.400, 122.550],
    ["M9", 190.400, 124.550],
    ["M9", 190.400, 126.550],
    ["M9", 190.400, 128.550],
    ["M9", 190.400, 130.550],
    ["M9", 190.400, 132.550],
    ["M9", 184.000, 168.550],
    ["M9", 184.000, 170.550],
    ["M9", 184.000, 172.550],
    ["M9", 184.000, 174.550],
    ["M9", 184.000, 176.550],
    ["M9", 184.000, 178.550],
    ["M9", 184.000, 180.550],
    ["M9", 184.000, 182.550],
    ["M9", 190.400, 168.550],
    ["M9", 190.400, 170.550],
    ["M9", 190.400, 172.550],
    ["M9", 190.400, 174.550],
    ["M9", 190.400, 176.550],
    ["M9", 190.400, 178.550],
    ["M9", 190.400, 180.550],
    ["M9", 190.400, 182.550],
    ["M9", 184.000, 218.550],
    ["M9", 184.000, 220.550],
    ["M9", 184.000, 222.550],
    ["M9", 184.000, 224.550],
    ["M9", 184.000, 226.550],
    ["M9", 184.000, 228.550],
    ["M9", 184.000, 230.550],
    ["M9", 184.000, 232.550],
    ["M9", 190.400, 218.550],
    ["M9", 190.400, 220.550],
    ["M9", 190.400, 222.550],
    ["M9", 190.400, 224.550],
    ["M9", 190.400, 226.550],
    ["M9", 190.400, 228.550],
    ["M9", 190.400, 230.550],
    ["M9", 190.400, 232.550],
    ["M9", 235.200, 18.550],
    ["M9", 235.200, 20.550],
    ["M9", 235.200, 22.550],
    ["M9", 235.200, 24.550],
    ["M9", 235.200, 26.550],
    ["M9", 235.200, 28.550],
    ["M9", 235.200, 30.550],
    ["M9", 235.200, 32.550],
    ["M9", 241.600, 18.550],
    ["M9", 241.600, 20.550],
    ["M9", 241.600, 22.550],
    ["M9", 241.600, 24.550],
    ["M9", 241.600, 26.550],
    ["M9", 241.600, 28.550],
    ["M9", 241.600, 30.550],
    ["M9", 241.600, 32.550],
    ["M9", 235.200, 68.550],
    ["M9", 235.200, 70.550],
    ["M9", 235.200, 72.550],
    ["M9", 235.200, 74.550],
    ["M9", 235.200, 76.550],
    ["M9", 235.200, 78.550],
    ["M9", 235.200, 80.550],
    ["M9", 235.200, 82.550],
    ["M9", 241.600, 68.550],
    ["M9", 241.600, 70.550],
    ["M9", 241.600, 72.550],
    ["M9", 241.600, 74.550],
    ["M9", 241.600, 76.550],
    ["M9", 241.600, 78.550],
    ["M9", 241.600, 80.550],
    ["M9", 241.600, 82.550],
    ["M9", 235.200, 118.550],
    ["M9", 235.200, 120.550],
    ["M9", 235.200, 122.550],
    ["M9", 235.200, 124.550],
    ["M9", 235.200, 126.550],
    ["M9", 235.200, 128.550],
    ["M9", 235.200, 130.550],
    ["M9", 235.200, 132.550],
    ["M9", 241.600, 118.550],
    ["M9", 241.600, 120.550],
    ["M9", 241.600, 122.550],
    ["M9", 241.600, 124.550],
    ["M9", 241.600, 126.550],
    ["M9", 241.600, 128.550],
    ["M9", 241.600, 130.550],
    ["M9", 241.600, 132.550],
    ["M9", 235.200, 168.550],
    ["M9", 235.200, 170.550],
    ["M9", 235.200, 172.550],
    ["M9", 235.200, 174.550],
    ["M9", 235.200, 176.550],
    ["M9", 235.200, 178.550],
    ["M9", 235.200, 180.550],
    ["M9", 235.200, 182.550],
    ["M9", 241.600, 168.550],
    ["M9", 241.600, 170.550],
    ["M9", 241.600, 172.550],
    ["M9", 241.600, 174.550],
    ["M9", 241.600, 176.550],
    ["M9", 241.600, 178.550],
    ["M9", 241.600, 180.550],
    ["M9", 241.600, 182.550],
    ["M9", 235.200, 218.550],
    ["M9", 235.200, 220.550],
    ["M9", 235.200, 222.550],
    ["M9", 235.200, 224.550],
    ["M9", 235.200, 226.550],
    ["M9", 235.200, 228.550],
    ["M9", 235.200, 230.550],
    ["M9", 235.200, 232.550],
    ["M9", 241.600, 218.550],
    ["M9", 241.600, 220.550],
    ["M9", 241.600, 222.550],
    ["M9", 241.600, 224.550],
    ["M9", 241.600, 226.550],
    ["M9", 241.600, 228.550],
    ["M9", 241.600, 230.550],
    ["M9", 241.600, 232.550],
    ["M9", 280.000, 18.550],
    ["M9", 280.000, 20.550],
    ["M9", 280.000, 22.550],
    ["M9", 280.000, 24.550],
    ["M9", 280.000, 26.550],
    ["M9", 280.000, 28.550],
    ["M9", 280.000, 30.550],
    ["M9", 280.000, 32.550],
    ["M9", 286.400, 18.550],
    ["M9", 286.400, 20.550],
    ["M9", 286.400, 22.550],
    ["M9", 286.400, 24.550],
    ["M9", 286.400, 26.550],
    ["M9", 286.400, 28.550],
    ["M9", 286.400, 30.550],
    ["M9", 286.400, 32.550],
    ["M9", 292.800, 18.550],
    ["M9", 292.800, 20.550],
    ["M9", 292.800, 22.550],
    ["M9", 292.800, 24.550],
    ["M9", 292.800, 26.550],
    ["M9", 292.800, 28.550],
    ["M9", 292.800, 30.550],
    ["M9", 292.800, 32.550],
    ["M9", 280.000, 68.550],
    ["M9", 280.000, 70.550],
    ["M9", 280.000, 72.550],
    ["M9", 280.000, 74.550],
    ["M9", 280.000, 76.550],
    ["M9", 280.000, 78.550],
    ["M9", 280.000, 80.550],
    ["M9", 280.000, 82.550],
    ["M9", 286.400, 68.550],
    ["M9", 286.400, 70.550],
    ["M9", 286.400, 72.550],
    ["M9", 286.400, 74.550],
    ["M9", 286.400, 76.550],
    ["M9", 286.400, 78.550],
    ["M9", 286.400, 80.550],
    ["M9", 286.400, 82.550],
    ["M9", 292.800, 68.550],
    ["M9", 292.800, 70.550],
    ["M9", 292.800, 72.550],
    ["M9", 292.800, 74.550],
    ["M9", 292.800, 76.550],
    ["M9", 292.800, 78.550],
    ["M9", 292.800, 80.550],
    ["M9", 292.800, 82.550],
    ["M9", 280.000, 118.550],
    ["M9", 280.000, 120.550],
    ["M9", 280.000, 122.550],
    ["M9", 280.000, 124.550],
    ["M9", 280.000, 126.550],
    ["M9", 280.000, 128.550],
    ["M9", 280.000, 130.550],
    ["M9", 280.000, 132.550],
    ["M9", 286.400, 118.550],
    ["M9", 286.400, 120.550],
    ["M9", 286.400, 122.550],
    ["M9", 286.400, 124.550],
    ["M9", 286.400, 126.550],
    ["M9", 286.400, 128.550],
    ["M9", 286.400, 130.550],
    ["M9", 286.400, 132.550],
    ["M9", 292.800, 118.550],
    ["M9", 292.800, 120.550],
    ["M9", 292.800, 122.550],
    ["M9", 292.800, 124.550],
    ["M9", 292.800, 126.550],
    ["M9", 292.800, 128.550],
    ["M9", 292.800, 130.550],
    ["M9", 292.800, 132.550],
    ["M9", 280.000, 168.550],
    ["M9", 280.000, 170.550],
    ["M9", 280.000, 172.550],
    ["M9", 280.000, 174.550],
    ["M9", 280.000, 176.550],
    ["M9", 280.000, 178.550],
    ["M9", 280.000, 180.550],
    ["M9", 280.000, 182.550],
    ["M9", 286.400, 168.550],
    ["M9", 286.400, 170.550],
    ["M9", 286.400, 172.550],
    ["M9", 286.400, 174.550],
    ["M9", 286.400, 176.550],
    ["M9", 286.400, 178.550],
    ["M9", 286.400, 180.550],
    ["M9", 286.400, 182.550],
    ["M9", 292.800, 168.550],
    ["M9", 292.800, 170.550],
    ["M9", 292.800, 172.550],
    ["M9", 292.800, 174.550],
    ["M9", 292.800, 176.550],
    ["M9", 292.800, 178.550],
    ["M9", 292.800, 180.550],
    ["M9", 292.800, 182.550],
    ["M9", 280.000, 218.550],
    ["M9", 280.000, 220.550],
    ["M9", 280.000, 222.550],
    ["M9", 280.000, 224.550],
    ["M9", 280.000, 226.550],
    ["M9", 280.000, 228.550],
    ["M9", 280.000, 230.550],
    ["M9", 280.000, 232.550],
    ["M9", 286.400, 218.550],
    ["M9", 286.400, 220.550],
    ["M9", 286.400, 222.550],
    ["M9", 286.400, 224.550],
    ["M9", 286.400, 226.550],
    ["M9", 286.400, 228.550],
    ["M9", 286.400, 230.550],
    ["M9", 286.400, 232.550],
    ["M9", 292.800, 218.550],
    ["M9", 292.800, 220.550],
    ["M9", 292.800, 222.550],
    ["M9", 292.800, 224.550],
    ["M9", 292.800, 226.550],
    ["M9", 292.800, 228.550],
    ["M9", 292.800, 230.550],
    ["M9", 292.800, 232.550],
]

[[macro]]
name = "fakeram7_256x34"
model = ["macros/fakeram7_256x34.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.sv"]

# The top's layout was made with the bank's views written before fill. It is
# timed with the hand-off views, written from the bank's sign-off extraction.
[[macro]]
name = "btb_bank"
lef = "build/btb_bank/abstract/btb_bank.lef"
gds = "build/btb_bank/final.gds"
lib = { slow = "build/handoff/btb_bank/btb_bank_SS.lib", typical = "build/handoff/btb_bank/btb_bank_TT.lib", fast = "build/handoff/btb_bank/btb_bank_FF.lib" }

[[inserted]]
hold = { scan_en = 0, "u_bank*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and chained by placement after synthesis, which rewires the banks' chain inputs; with scan_en at 0 a bank reads no scan_in pin, as the bank's equivalence with scan_en held at 0 shows, so they are held at 0 for the comparison"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each top chain ends its segment in a lockup latch that opens on the falling edge, so the first bank chain, on another clock branch, samples it safely"

# The register map's writable fields are CTRL[3:0], FLUSH[0] and the whole
# of each counter, which a write loads, so every bit of hwdata is read.
# htrans[1] alone tells an active transfer from IDLE and BUSY.
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "htrans[0] only tells NONSEQ from SEQ, which the slave treats alike"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.req"]
to = ["u_csr.u_req_sync.first"]
reason = "request level of an AHB access, into the core domain through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr.ack"]
to = ["u_ahb.u_ack_sync.first"]
reason = "acknowledge level of the core domain, into the AHB domain through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["reset_n"]
to = ["u_ahb.u_core_reset_sync.first"]
modes = ["func"]
reason = "core reset register, seen by the AHB side through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.req_addr", "u_ahb.req_write", "u_ahb.req_wdata"]
to = ["u_csr.ack_rdata", "u_csr.count", "u_csr.ctrl", "u_csr.flush_start"]
reason = "address, direction and write data are held stable by the AHB side while the request is high, and are sampled only after the request synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_csr.ack_rdata"]
to = ["u_ahb.read_data"]
reason = "read data are held stable by the core side while the acknowledge is high, and are sampled only after the acknowledge synchronizer"

# views committed for chip integration, refreshed by make views; the
# released top's stay in views/meander_btb, which its own configuration
# compares
[[rebuilt]]
committed = "views/meander_btb_eco/*.lef"
built = "build/handoff/meander_btb_eco/*.lef"

[[rebuilt]]
committed = "views/meander_btb_eco/*.lib"
built = "build/handoff/meander_btb_eco/*.lib"

[[rebuilt]]
committed = "views/meander_btb_eco/*.pins.csv"
built = "build/handoff/meander_btb_eco/*.pins.csv"

[[rebuilt]]
committed = "views/meander_btb_eco/*.spares.csv"
built = "build/handoff/meander_btb_eco/*.spares.csv"

# The fix is made in metal alone on the released top's routed layout: two
# spares take the new logic, and six nets are routed again on M2 and M3. Two
# of them keep their old wires where those lie on M4 and above, so every
# mask from V3 up is held.
[frozen]
start = "build/meander_btb/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "a fix in metal alone: spare cells that the released layout placed are connected, and only the changed nets are routed again"

# targets of the fix
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# the six nets that the change touches, and no other
[[goal]]
figure = "nets_rerouted"
max = 6

# The qualifier lengthens the bank gate enables, which had about 110 ps
# in hand at the slow corner. Setup may fall to 10 ps, and hold may lose no
# more than 0.3 ps against the released top's 4.3 ps.
[[goal]]
figure = "setup_slack_ns"
min = 0.010

[[goal]]
figure = "hold_slack_ns"
min = 0.0040
