include = "signoff/mxu_1100.limits.toml"
design = "designs/mxu_1100.json"
name = "mxu_1100"

# The 1.1 GHz grade of release 1.1's top, synthesized and laid out afresh
# with clk at 909 ps around the grade's tile. Its functional checks read the
# patched RTL and bench that make writes under build/mxu_eco/src. A top of
# this size runs past the default time-outs of the layout checks.
patience = 3

[files]
synth = "build/mxu_1100/synth/mxu.v"
def = "build/mxu_1100/6_final.def"
gds = "build/mxu_1100/mxu.gds"

# Feed pads of the integration notes: 16 um squares on a 40 um grid centred on
# the die, VDD and VSS alternating by row. The mesh has a VDD and VSS pair of
# 2 um M9 straps every 8 um, so two straps of each net pass under every pad.
# Each pad feeds its net's straps at points 1.75 um apart along the length
# that it covers, inside the die. The outer ring of pads overhangs the 246 um
# die by 5 um. The list below is written by scripts/feed_points.py.
[power]
sources.VDD = [["M9", 1.185, 2.985], ["M9", 1.185, 4.735], ["M9", 1.185, 6.485], ["M9", 1.185, 8.235], ["M9", 1.185, 9.985], ["M9", 9.185, 2.985],
               ["M9", 9.185, 4.735], ["M9", 9.185, 6.485], ["M9", 9.185, 8.235], ["M9", 9.185, 9.985], ["M9", 41.185, 2.985], ["M9", 41.185, 4.735],
               ["M9", 41.185, 6.485], ["M9", 41.185, 8.235], ["M9", 41.185, 9.985], ["M9", 49.185, 2.985], ["M9", 49.185, 4.735], ["M9", 49.185, 6.485],
               ["M9", 49.185, 8.235], ["M9", 49.185, 9.985], ["M9", 81.185, 2.985], ["M9", 81.185, 4.735], ["M9", 81.185, 6.485], ["M9", 81.185, 8.235],
               ["M9", 81.185, 9.985], ["M9", 89.185, 2.985], ["M9", 89.185, 4.735], ["M9", 89.185, 6.485], ["M9", 89.185, 8.235], ["M9", 89.185, 9.985],
               ["M9", 121.185, 2.985], ["M9", 121.185, 4.735], ["M9", 121.185, 6.485], ["M9", 121.185, 8.235], ["M9", 121.185, 9.985], ["M9", 129.185, 2.985],
               ["M9", 129.185, 4.735], ["M9", 129.185, 6.485], ["M9", 129.185, 8.235], ["M9", 129.185, 9.985], ["M9", 161.185, 2.985], ["M9", 161.185, 4.735],
               ["M9", 161.185, 6.485], ["M9", 161.185, 8.235], ["M9", 161.185, 9.985], ["M9", 169.185, 2.985], ["M9", 169.185, 4.735], ["M9", 169.185, 6.485],
               ["M9", 169.185, 8.235], ["M9", 169.185, 9.985], ["M9", 201.185, 2.985], ["M9", 201.185, 4.735], ["M9", 201.185, 6.485], ["M9", 201.185, 8.235],
               ["M9", 201.185, 9.985], ["M9", 209.185, 2.985], ["M9", 209.185, 4.735], ["M9", 209.185, 6.485], ["M9", 209.185, 8.235], ["M9", 209.185, 9.985],
               ["M9", 241.185, 2.985], ["M9", 241.185, 4.735], ["M9", 241.185, 6.485], ["M9", 241.185, 8.235], ["M9", 241.185, 9.985], ["M9", 1.185, 75.985],
               ["M9", 1.185, 77.735], ["M9", 1.185, 79.485], ["M9", 1.185, 81.235], ["M9", 1.185, 82.985], ["M9", 1.185, 84.735], ["M9", 1.185, 86.485],
               ["M9", 1.185, 88.235], ["M9", 1.185, 89.985], ["M9", 9.185, 75.985], ["M9", 9.185, 77.735], ["M9", 9.185, 79.485], ["M9", 9.185, 81.235],
               ["M9", 9.185, 82.985], ["M9", 9.185, 84.735], ["M9", 9.185, 86.485], ["M9", 9.185, 88.235], ["M9", 9.185, 89.985], ["M9", 41.185, 75.985],
               ["M9", 41.185, 77.735], ["M9", 41.185, 79.485], ["M9", 41.185, 81.235], ["M9", 41.185, 82.985], ["M9", 41.185, 84.735], ["M9", 41.185, 86.485],
               ["M9", 41.185, 88.235], ["M9", 41.185, 89.985], ["M9", 49.185, 75.985], ["M9", 49.185, 77.735], ["M9", 49.185, 79.485], ["M9", 49.185, 81.235],
               ["M9", 49.185, 82.985], ["M9", 49.185, 84.735], ["M9", 49.185, 86.485], ["M9", 49.185, 88.235], ["M9", 49.185, 89.985], ["M9", 81.185, 75.985],
               ["M9", 81.185, 77.735], ["M9", 81.185, 79.485], ["M9", 81.185, 81.235], ["M9", 81.185, 82.985], ["M9", 81.185, 84.735], ["M9", 81.185, 86.485],
               ["M9", 81.185, 88.235], ["M9", 81.185, 89.985], ["M9", 89.185, 75.985], ["M9", 89.185, 77.735], ["M9", 89.185, 79.485], ["M9", 89.185, 81.235],
               ["M9", 89.185, 82.985], ["M9", 89.185, 84.735], ["M9", 89.185, 86.485], ["M9", 89.185, 88.235], ["M9", 89.185, 89.985], ["M9", 121.185, 75.985],
               ["M9", 121.185, 77.735], ["M9", 121.185, 79.485], ["M9", 121.185, 81.235], ["M9", 121.185, 82.985], ["M9", 121.185, 84.735], ["M9", 121.185, 86.485],
               ["M9", 121.185, 88.235], ["M9", 121.185, 89.985], ["M9", 129.185, 75.985], ["M9", 129.185, 77.735], ["M9", 129.185, 79.485], ["M9", 129.185, 81.235],
               ["M9", 129.185, 82.985], ["M9", 129.185, 84.735], ["M9", 129.185, 86.485], ["M9", 129.185, 88.235], ["M9", 129.185, 89.985], ["M9", 161.185, 75.985],
               ["M9", 161.185, 77.735], ["M9", 161.185, 79.485], ["M9", 161.185, 81.235], ["M9", 161.185, 82.985], ["M9", 161.185, 84.735], ["M9", 161.185, 86.485],
               ["M9", 161.185, 88.235], ["M9", 161.185, 89.985], ["M9", 169.185, 75.985], ["M9", 169.185, 77.735], ["M9", 169.185, 79.485], ["M9", 169.185, 81.235],
               ["M9", 169.185, 82.985], ["M9", 169.185, 84.735], ["M9", 169.185, 86.485], ["M9", 169.185, 88.235], ["M9", 169.185, 89.985], ["M9", 201.185, 75.985],
               ["M9", 201.185, 77.735], ["M9", 201.185, 79.485], ["M9", 201.185, 81.235], ["M9", 201.185, 82.985], ["M9", 201.185, 84.735], ["M9", 201.185, 86.485],
               ["M9", 201.185, 88.235], ["M9", 201.185, 89.985], ["M9", 209.185, 75.985], ["M9", 209.185, 77.735], ["M9", 209.185, 79.485], ["M9", 209.185, 81.235],
               ["M9", 209.185, 82.985], ["M9", 209.185, 84.735], ["M9", 209.185, 86.485], ["M9", 209.185, 88.235], ["M9", 209.185, 89.985], ["M9", 241.185, 75.985],
               ["M9", 241.185, 77.735], ["M9", 241.185, 79.485], ["M9", 241.185, 81.235], ["M9", 241.185, 82.985], ["M9", 241.185, 84.735], ["M9", 241.185, 86.485],
               ["M9", 241.185, 88.235], ["M9", 241.185, 89.985], ["M9", 1.185, 155.985], ["M9", 1.185, 157.735], ["M9", 1.185, 159.485], ["M9", 1.185, 161.235],
               ["M9", 1.185, 162.985], ["M9", 1.185, 164.735], ["M9", 1.185, 166.485], ["M9", 1.185, 168.235], ["M9", 1.185, 169.985], ["M9", 9.185, 155.985],
               ["M9", 9.185, 157.735], ["M9", 9.185, 159.485], ["M9", 9.185, 161.235], ["M9", 9.185, 162.985], ["M9", 9.185, 164.735], ["M9", 9.185, 166.485],
               ["M9", 9.185, 168.235], ["M9", 9.185, 169.985], ["M9", 41.185, 155.985], ["M9", 41.185, 157.735], ["M9", 41.185, 159.485], ["M9", 41.185, 161.235],
               ["M9", 41.185, 162.985], ["M9", 41.185, 164.735], ["M9", 41.185, 166.485], ["M9", 41.185, 168.235], ["M9", 41.185, 169.985], ["M9", 49.185, 155.985],
               ["M9", 49.185, 157.735], ["M9", 49.185, 159.485], ["M9", 49.185, 161.235], ["M9", 49.185, 162.985], ["M9", 49.185, 164.735], ["M9", 49.185, 166.485],
               ["M9", 49.185, 168.235], ["M9", 49.185, 169.985], ["M9", 81.185, 155.985], ["M9", 81.185, 157.735], ["M9", 81.185, 159.485], ["M9", 81.185, 161.235],
               ["M9", 81.185, 162.985], ["M9", 81.185, 164.735], ["M9", 81.185, 166.485], ["M9", 81.185, 168.235], ["M9", 81.185, 169.985], ["M9", 89.185, 155.985],
               ["M9", 89.185, 157.735], ["M9", 89.185, 159.485], ["M9", 89.185, 161.235], ["M9", 89.185, 162.985], ["M9", 89.185, 164.735], ["M9", 89.185, 166.485],
               ["M9", 89.185, 168.235], ["M9", 89.185, 169.985], ["M9", 121.185, 155.985], ["M9", 121.185, 157.735], ["M9", 121.185, 159.485], ["M9", 121.185, 161.235],
               ["M9", 121.185, 162.985], ["M9", 121.185, 164.735], ["M9", 121.185, 166.485], ["M9", 121.185, 168.235], ["M9", 121.185, 169.985], ["M9", 129.185, 155.985],
               ["M9", 129.185, 157.735], ["M9", 129.185, 159.485], ["M9", 129.185, 161.235], ["M9", 129.185, 162.985], ["M9", 129.185, 164.735], ["M9", 129.185, 166.485],
               ["M9", 129.185, 168.235], ["M9", 129.185, 169.985], ["M9", 161.185, 155.985], ["M9", 161.185, 157.735], ["M9", 161.185, 159.485], ["M9", 161.185, 161.235],
               ["M9", 161.185, 162.985], ["M9", 161.185, 164.735], ["M9", 161.185, 166.485], ["M9", 161.185, 168.235], ["M9", 161.185, 169.985], ["M9", 169.185, 155.985],
               ["M9", 169.185, 157.735], ["M9", 169.185, 159.485], ["M9", 169.185, 161.235], ["M9", 169.185, 162.985], ["M9", 169.185, 164.735], ["M9", 169.185, 166.485],
               ["M9", 169.185, 168.235], ["M9", 169.185, 169.985], ["M9", 201.185, 155.985], ["M9", 201.185, 157.735], ["M9", 201.185, 159.485], ["M9", 201.185, 161.235],
               ["M9", 201.185, 162.985], ["M9", 201.185, 164.735], ["M9", 201.185, 166.485], ["M9", 201.185, 168.235], ["M9", 201.185, 169.985], ["M9", 209.185, 155.985],
               ["M9", 209.185, 157.735], ["M9", 209.185, 159.485], ["M9", 209.185, 161.235], ["M9", 209.185, 162.985], ["M9", 209.185, 164.735], ["M9", 209.185, 166.485],
               ["M9", 209.185, 168.235], ["M9", 209.185, 169.985], ["M9", 241.185, 155.985], ["M9", 241.185, 157.735], ["M9", 241.185, 159.485], ["M9", 241.185, 161.235],
               ["M9", 241.185, 162.985], ["M9", 241.185, 164.735], ["M9", 241.185, 166.485], ["M9", 241.185, 168.235], ["M9", 241.185, 169.985], ["M9", 1.185, 235.985],
               ["M9", 1.185, 237.735], ["M9", 1.185, 239.485], ["M9", 1.185, 241.235], ["M9", 1.185, 242.985], ["M9", 9.185, 235.985], ["M9", 9.185, 237.735],
               ["M9", 9.185, 239.485], ["M9", 9.185, 241.235], ["M9", 9.185, 242.985], ["M9", 41.185, 235.985], ["M9", 41.185, 237.735], ["M9", 41.185, 239.485],
               ["M9", 41.185, 241.235], ["M9", 41.185, 242.985], ["M9", 49.185, 235.985], ["M9", 49.185, 237.735], ["M9", 49.185, 239.485], ["M9", 49.185, 241.235],
               ["M9", 49.185, 242.985], ["M9", 81.185, 235.985], ["M9", 81.185, 237.735], ["M9", 81.185, 239.485], ["M9", 81.185, 241.235], ["M9", 81.185, 242.985],
               ["M9", 89.185, 235.985], ["M9", 89.185, 237.735], ["M9", 89.185, 239.485], ["M9", 89.185, 241.235], ["M9", 89.185, 242.985], ["M9", 121.185, 235.985],
               ["M9", 121.185, 237.735], ["M9", 121.185, 239.485], ["M9", 121.185, 241.235], ["M9", 121.185, 242.985], ["M9", 129.185, 235.985], ["M9", 129.185, 237.735],
               ["M9", 129.185, 239.485], ["M9", 129.185, 241.235], ["M9", 129.185, 242.985], ["M9", 161.185, 235.985], ["M9", 161.185, 237.735], ["M9", 161.185, 239.485],
               ["M9", 161.185, 241.235], ["M9", 161.185, 242.985], ["M9", 169.185, 235.985], ["M9", 169.185, 237.735], ["M9", 169.185, 239.485], ["M9", 169.185, 241.235],
               ["M9", 169.185, 242.985], ["M9", 201.185, 235.985], ["M9", 201.185, 237.735], ["M9", 201.185, 239.485], ["M9", 201.185, 241.235], ["M9", 201.185, 242.985],
               ["M9", 209.185, 235.985], ["M9", 209.185, 237.735], ["M9", 209.185, 239.485], ["M9", 209.185, 241.235], ["M9", 209.185, 242.985], ["M9", 241.185, 235.985],
               ["M9", 241.185, 237.735], ["M9", 241.185, 239.485], ["M9", 241.185, 241.235], ["M9", 241.185, 242.985]]
sources.VSS = [["M9", 4.785, 35.985], ["M9", 4.785, 37.735], ["M9", 4.785, 39.485], ["M9", 4.785, 41.235], ["M9", 4.785, 42.985], ["M9", 4.785, 44.735],
               ["M9", 4.785, 46.485], ["M9", 4.785, 48.235], ["M9", 4.785, 49.985], ["M9", 36.785, 35.985], ["M9", 36.785, 37.735], ["M9", 36.785, 39.485],
               ["M9", 36.785, 41.235], ["M9", 36.785, 42.985], ["M9", 36.785, 44.735], ["M9", 36.785, 46.485], ["M9", 36.785, 48.235], ["M9", 36.785, 49.985],
               ["M9", 44.785, 35.985], ["M9", 44.785, 37.735], ["M9", 44.785, 39.485], ["M9", 44.785, 41.235], ["M9", 44.785, 42.985], ["M9", 44.785, 44.735],
               ["M9", 44.785, 46.485], ["M9", 44.785, 48.235], ["M9", 44.785, 49.985], ["M9", 76.785, 35.985], ["M9", 76.785, 37.735], ["M9", 76.785, 39.485],
               ["M9", 76.785, 41.235], ["M9", 76.785, 42.985], ["M9", 76.785, 44.735], ["M9", 76.785, 46.485], ["M9", 76.785, 48.235], ["M9", 76.785, 49.985],
               ["M9", 84.785, 35.985], ["M9", 84.785, 37.735], ["M9", 84.785, 39.485], ["M9", 84.785, 41.235], ["M9", 84.785, 42.985], ["M9", 84.785, 44.735],
               ["M9", 84.785, 46.485], ["M9", 84.785, 48.235], ["M9", 84.785, 49.985], ["M9", 116.785, 35.985], ["M9", 116.785, 37.735], ["M9", 116.785, 39.485],
               ["M9", 116.785, 41.235], ["M9", 116.785, 42.985], ["M9", 116.785, 44.735], ["M9", 116.785, 46.485], ["M9", 116.785, 48.235], ["M9", 116.785, 49.985],
               ["M9", 124.785, 35.985], ["M9", 124.785, 37.735], ["M9", 124.785, 39.485], ["M9", 124.785, 41.235], ["M9", 124.785, 42.985], ["M9", 124.785, 44.735],
               ["M9", 124.785, 46.485], ["M9", 124.785, 48.235], ["M9", 124.785, 49.985], ["M9", 156.785, 35.985], ["M9", 156.785, 37.735], ["M9", 156.785, 39.485],
               ["M9", 156.785, 41.235], ["M9", 156.785, 42.985], ["M9", 156.785, 44.735], ["M9", 156.785, 46.485], ["M9", 156.785, 48.235], ["M9", 156.785, 49.985],
               ["M9", 164.785, 35.985], ["M9", 164.785, 37.735], ["M9", 164.785, 39.485], ["M9", 164.785, 41.235], ["M9", 164.785, 42.985], ["M9", 164.785, 44.735],
               ["M9", 164.785, 46.485], ["M9", 164.785, 48.235], ["M9", 164.785, 49.985], ["M9", 196.785, 35.985], ["M9", 196.785, 37.735], ["M9", 196.785, 39.485],
               ["M9", 196.785, 41.235], ["M9", 196.785, 42.985], ["M9", 196.785, 44.735], ["M9", 196.785, 46.485], ["M9", 196.785, 48.235], ["M9", 196.785, 49.985],
               ["M9", 204.785, 35.985], ["M9", 204.785, 37.735], ["M9", 204.785, 39.485], ["M9", 204.785, 41.235], ["M9", 204.785, 42.985], ["M9", 204.785, 44.735],
               ["M9", 204.785, 46.485], ["M9", 204.785, 48.235], ["M9", 204.785, 49.985], ["M9", 236.785, 35.985], ["M9", 236.785, 37.735], ["M9", 236.785, 39.485],
               ["M9", 236.785, 41.235], ["M9", 236.785, 42.985], ["M9", 236.785, 44.735], ["M9", 236.785, 46.485], ["M9", 236.785, 48.235], ["M9", 236.785, 49.985],
               ["M9", 244.785, 35.985], ["M9", 244.785, 37.735], ["M9", 244.785, 39.485], ["M9", 244.785, 41.235], ["M9", 244.785, 42.985], ["M9", 244.785, 44.735],
               ["M9", 244.785, 46.485], ["M9", 244.785, 48.235], ["M9", 244.785, 49.985], ["M9", 4.785, 115.985], ["M9", 4.785, 117.735], ["M9", 4.785, 119.485],
               ["M9", 4.785, 121.235], ["M9", 4.785, 122.985], ["M9", 4.785, 124.735], ["M9", 4.785, 126.485], ["M9", 4.785, 128.235], ["M9", 4.785, 129.985],
               ["M9", 36.785, 115.985], ["M9", 36.785, 117.735], ["M9", 36.785, 119.485], ["M9", 36.785, 121.235], ["M9", 36.785, 122.985], ["M9", 36.785, 124.735],
               ["M9", 36.785, 126.485], ["M9", 36.785, 128.235], ["M9", 36.785, 129.985], ["M9", 44.785, 115.985], ["M9", 44.785, 117.735], ["M9", 44.785, 119.485],
               ["M9", 44.785, 121.235], ["M9", 44.785, 122.985], ["M9", 44.785, 124.735], ["M9", 44.785, 126.485], ["M9", 44.785, 128.235], ["M9", 44.785, 129.985],
               ["M9", 76.785, 115.985], ["M9", 76.785, 117.735], ["M9", 76.785, 119.485], ["M9", 76.785, 121.235], ["M9", 76.785, 122.985], ["M9", 76.785, 124.735],
               ["M9", 76.785, 126.485], ["M9", 76.785, 128.235], ["M9", 76.785, 129.985], ["M9", 84.785, 115.985], ["M9", 84.785, 117.735], ["M9", 84.785, 119.485],
               ["M9", 84.785, 121.235], ["M9", 84.785, 122.985], ["M9", 84.785, 124.735], ["M9", 84.785, 126.485], ["M9", 84.785, 128.235], ["M9", 84.785, 129.985],
               ["M9", 116.785, 115.985], ["M9", 116.785, 117.735], ["M9", 116.785, 119.485], ["M9", 116.785, 121.235], ["M9", 116.785, 122.985], ["M9", 116.785, 124.735],
               ["M9", 116.785, 126.485], ["M9", 116.785, 128.235], ["M9", 116.785, 129.985], ["M9", 124.785, 115.985], ["M9", 124.785, 117.735], ["M9", 124.785, 119.485],
               ["M9", 124.785, 121.235], ["M9", 124.785, 122.985], ["M9", 124.785, 124.735], ["M9", 124.785, 126.485], ["M9", 124.785, 128.235], ["M9", 124.785, 129.985],
               ["M9", 156.785, 115.985], ["M9", 156.785, 117.735], ["M9", 156.785, 119.485], ["M9", 156.785, 121.235], ["M9", 156.785, 122.985], ["M9", 156.785, 124.735],
               ["M9", 156.785, 126.485], ["M9", 156.785, 128.235], ["M9", 156.785, 129.985], ["M9", 164.785, 115.985], ["M9", 164.785, 117.735], ["M9", 164.785, 119.485],
               ["M9", 164.785, 121.235], ["M9", 164.785, 122.985], ["M9", 164.785, 124.735], ["M9", 164.785, 126.485], ["M9", 164.785, 128.235], ["M9", 164.785, 129.985],
               ["M9", 196.785, 115.985], ["M9", 196.785, 117.735], ["M9", 196.785, 119.485], ["M9", 196.785, 121.235], ["M9", 196.785, 122.985], ["M9", 196.785, 124.735],
               ["M9", 196.785, 126.485], ["M9", 196.785, 128.235], ["M9", 196.785, 129.985], ["M9", 204.785, 115.985], ["M9", 204.785, 117.735], ["M9", 204.785, 119.485],
               ["M9", 204.785, 121.235], ["M9", 204.785, 122.985], ["M9", 204.785, 124.735], ["M9", 204.785, 126.485], ["M9", 204.785, 128.235], ["M9", 204.785, 129.985],
               ["M9", 236.785, 115.985], ["M9", 236.785, 117.735], ["M9", 236.785, 119.485], ["M9", 236.785, 121.235], ["M9", 236.785, 122.985], ["M9", 236.785, 124.735],
               ["M9", 236.785, 126.485], ["M9", 236.785, 128.235], ["M9", 236.785, 129.985], ["M9", 244.785, 115.985], ["M9", 244.785, 117.735], ["M9", 244.785, 119.485],
               ["M9", 244.785, 121.235], ["M9", 244.785, 122.985], ["M9", 244.785, 124.735], ["M9", 244.785, 126.485], ["M9", 244.785, 128.235], ["M9", 244.785, 129.985],
               ["M9", 4.785, 195.985], ["M9", 4.785, 197.735], ["M9", 4.785, 199.485], ["M9", 4.785, 201.235], ["M9", 4.785, 202.985], ["M9", 4.785, 204.735],
               ["M9", 4.785, 206.485], ["M9", 4.785, 208.235], ["M9", 4.785, 209.985], ["M9", 36.785, 195.985], ["M9", 36.785, 197.735], ["M9", 36.785, 199.485],
               ["M9", 36.785, 201.235], ["M9", 36.785, 202.985], ["M9", 36.785, 204.735], ["M9", 36.785, 206.485], ["M9", 36.785, 208.235], ["M9", 36.785, 209.985],
               ["M9", 44.785, 195.985], ["M9", 44.785, 197.735], ["M9", 44.785, 199.485], ["M9", 44.785, 201.235], ["M9", 44.785, 202.985], ["M9", 44.785, 204.735],
               ["M9", 44.785, 206.485], ["M9", 44.785, 208.235], ["M9", 44.785, 209.985], ["M9", 76.785, 195.985], ["M9", 76.785, 197.735], ["M9", 76.785, 199.485],
               ["M9", 76.785, 201.235], ["M9", 76.785, 202.985], ["M9", 76.785, 204.735], ["M9", 76.785, 206.485], ["M9", 76.785, 208.235], ["M9", 76.785, 209.985],
               ["M9", 84.785, 195.985], ["M9", 84.785, 197.735], ["M9", 84.785, 199.485], ["M9", 84.785, 201.235], ["M9", 84.785, 202.985], ["M9", 84.785, 204.735],
               ["M9", 84.785, 206.485], ["M9", 84.785, 208.235], ["M9", 84.785, 209.985], ["M9", 116.785, 195.985], ["M9", 116.785, 197.735], ["M9", 116.785, 199.485],
               ["M9", 116.785, 201.235], ["M9", 116.785, 202.985], ["M9", 116.785, 204.735], ["M9", 116.785, 206.485], ["M9", 116.785, 208.235], ["M9", 116.785, 209.985],
               ["M9", 124.785, 195.985], ["M9", 124.785, 197.735], ["M9", 124.785, 199.485], ["M9", 124.785, 201.235], ["M9", 124.785, 202.985], ["M9", 124.785, 204.735],
               ["M9", 124.785, 206.485], ["M9", 124.785, 208.235], ["M9", 124.785, 209.985], ["M9", 156.785, 195.985], ["M9", 156.785, 197.735], ["M9", 156.785, 199.485],
               ["M9", 156.785, 201.235], ["M9", 156.785, 202.985], ["M9", 156.785, 204.735], ["M9", 156.785, 206.485], ["M9", 156.785, 208.235], ["M9", 156.785, 209.985],
               ["M9", 164.785, 195.985], ["M9", 164.785, 197.735], ["M9", 164.785, 199.485], ["M9", 164.785, 201.235], ["M9", 164.785, 202.985], ["M9", 164.785, 204.735],
               ["M9", 164.785, 206.485], ["M9", 164.785, 208.235], ["M9", 164.785, 209.985], ["M9", 196.785, 195.985], ["M9", 196.785, 197.735], ["M9", 196.785, 199.485],
               ["M9", 196.785, 201.235], ["M9", 196.785, 202.985], ["M9", 196.785, 204.735], ["M9", 196.785, 206.485], ["M9", 196.785, 208.235], ["M9", 196.785, 209.985],
               ["M9", 204.785, 195.985], ["M9", 204.785, 197.735], ["M9", 204.785, 199.485], ["M9", 204.785, 201.235], ["M9", 204.785, 202.985], ["M9", 204.785, 204.735],
               ["M9", 204.785, 206.485], ["M9", 204.785, 208.235], ["M9", 204.785, 209.985], ["M9", 236.785, 195.985], ["M9", 236.785, 197.735], ["M9", 236.785, 199.485],
               ["M9", 236.785, 201.235], ["M9", 236.785, 202.985], ["M9", 236.785, 204.735], ["M9", 236.785, 206.485], ["M9", 236.785, 208.235], ["M9", 236.785, 209.985],
               ["M9", 244.785, 195.985], ["M9", 244.785, 197.735], ["M9", 244.785, 199.485], ["M9", 244.785, 201.235], ["M9", 244.785, 202.985], ["M9", 244.785, 204.735],
               ["M9", 244.785, 206.485], ["M9", 244.785, 208.235], ["M9", 244.785, 209.985]]

# The top's own flops join the chains after the first global placement,
# between scan_in and the first tile, and scan_en then reaches them too.
[[inserted]]
hold = { scan_en = 0, "u_tile_r0_c1/scan_in" = 0 }
ports = ["scan_in*", "scan_out*", "scan_en"]
stage = "layout"
reason = "the top's scan flops are stitched into the placed netlist ahead of the tiles' chains, so the first tile's scan_in, which the RTL takes from the scan_in port, comes from the top's last lockup latch; with scan_en low no scan input is read"

# Clock-domain crossings of the ring bridge and the two resets, as the
# specification's sections on configuration transfer, counters and resets
# describe them
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_bridge.acknowledge_toggle_q", "u_ring_bridge.mirror_toggle_q", "u_ring_bridge.request_level_q", "u_ring_bridge.request_toggle_q", "u_ring_bridge.snapshot_toggle_q"]
reason = "the bridge's handshake toggles and request level, each into a two-stage synchroniser of the other clock"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.u_sync.stage_first"]
reason = "asynchronous ring reset into the ring clock's reset synchroniser"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.u_sync.stage_first"]
reason = "asynchronous core reset into the core clock's reset synchroniser"

[[crossing]]
scheme = "reset"
from = ["u_ring_reset_sync.delayed_n"]
reason = "the ring side's synchronised reset reaches the core side of the bridge through a synchroniser of the core clock"

[[crossing]]
scheme = "qualified"
from = ["u_ring_bridge.transfer_data_q"]
to = ["u_ring_bridge.staged_config_q"]
reason = "the transfer register holds still until the core acknowledges, and the core stages it only on a new synchronised request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_ring_bridge.counter_snapshot_q"]
to = ["u_ring_bridge.mirror_a", "u_ring_bridge.mirror_b", "u_ring_bridge.mirror_conflict", "u_ring_bridge.mirror_weight", "u_ring_bridge.mirror_defined"]
reason = "the snapshot of the counters and guard bits holds still after its toggle, and the ring side loads its mirrors only on a new synchronised snapshot toggle"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each of the top's chains passes a lockup latch, open while the clock is low, from the ring flops' tree to the core tree and another before its first tile"

[[macro]]
name = "mxu_tile"
lef = "build/mxu_tile_1100/mxu_tile.lef"
gds = "build/mxu_tile_1100/mxu_tile.gds"
lib = { slow = "build/mxu_tile_1100/mxu_tile_ss.lib", typical = "build/mxu_tile_1100/mxu_tile_tt.lib", fast = "build/mxu_tile_1100/mxu_tile_ff.lib" }

[[mode]]
name = "func"
sdc = ["constraints/mxu_1100/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mxu/shift.sdc"]

# Capture times the paths between the ring and core flops, which share clk in
# test mode, so its clock gets the shift entry's period and uncertainty.
[[mode]]
name = "capture"
sdc = ["constraints/mxu/capture.sdc"]

[[timing.clock]]
name = "*"
modes = ["capture"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.03]

# Port budgets in the test modes and for the scan ports, which the locked
# limits leave out. Test modes keep the functional budgets, in ns, against a
# 10 ns clock. scan_out leaves a lockup latch at the falling edge in shift.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.1]

[[timing.port]]
name = "scan_in*"
modes = ["shift", "capture"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift", "capture"]
output_ns = [0.0, 4.5]

# scan_en is timed in capture alone, from the test clock's edge, and has
# half the test period to reach every scan mux and clock gate of both levels
[[timing.port]]
name = "scan_en"
modes = ["capture"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "tok_*_ready"
modes = ["shift", "capture"]
output_ns = [0.0, 0.3]

[[timing.port]]
name = "tok_*"
modes = ["shift", "capture"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "wt_*"
modes = ["shift", "capture"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "res_*"
modes = ["shift", "capture"]
output_ns = [0.0, 0.4]

# In the test modes the resets are timed as ordinary inputs of clk.
[[timing.port]]
name = "rst_n"
modes = ["shift", "capture"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "ring_*"
modes = ["shift", "capture"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# The committed hand-off views must equal the copies that make views-1100
# packaged from this build.
[[rebuilt]]
committed = "views/mxu_1100/*.lef"
built = "build/release/views/mxu_1100/*.lef"

[[rebuilt]]
committed = "views/mxu_1100/*.lib"
built = "build/release/views/mxu_1100/*.lib"

[[rebuilt]]
committed = "views/mxu_1100/*.sdc"
built = "build/release/views/mxu_1100/*.sdc"

[[rebuilt]]
committed = "views/mxu_1100/*.txt"
built = "build/release/views/mxu_1100/*.txt"

# Faults of the own checks of the grade (make checks-1100)
# Each command reads the flow's final views of the grade's two levels, so
# no fault needs sign-off's out folders. The timing faults append one line
# from tests/faults to the grade's functional constraints, so that they
# hold while the body of that file changes. The shift test reruns every
# time, and -o in its target keeps the layouts as they are built. Each
# fault names the built files that its check reads, since past 3 GB the
# faults check's copy leaves out large built files that the run itself
# does not read.

[[fault]]
name = "arrival_late_clock_1100"
build = "cat tests/faults/arrival_late_clock_1100.sdc >> constraints/mxu_1100/func.sdc"
command = "make check-1100-arrival"
needs = ["build/mxu_1100/mxu.v", "build/mxu_1100/mxu.spef", "build/mxu_tile_1100/mxu_tile.v",
    "build/mxu_tile_1100/mxu_tile.spef", "build/mxu/mxu.v", "build/mxu/mxu.spef", "build/mxu_tile/mxu_tile.v",
    "build/mxu_tile/mxu_tile.spef"]
says = "FAIL clock arrival: ss port"

[[fault]]
name = "flat_late_clock_1100"
build = "cat tests/faults/flat_late_clock_1100.sdc >> constraints/mxu_1100/func.sdc"
command = "make check-1100-flat FINAL_VIEWS=flow"
needs = ["build/mxu_1100/mxu.v", "build/mxu_1100/mxu.spef", "build/mxu_tile_1100/mxu_tile.v",
    "build/mxu_tile_1100/mxu_tile.spef"]
says = "insertion at ss"

[[fault]]
name = "flat_skew_derate_1100"
build = "cat tests/faults/flat_skew_derate.sdc >> constraints/mxu_1100/func.sdc"
command = "make check-1100-skew FINAL_VIEWS=flow"
needs = ["build/mxu_1100/mxu.v", "build/mxu_1100/mxu.spef", "build/mxu_tile_1100/mxu_tile.v",
    "build/mxu_tile_1100/mxu_tile.spef"]
says = "FAIL flat skew func ss"

[[fault]]
name = "flat_clock_slow_edge_1100"
build = "cat tests/faults/clock_slow_edge_1100.sdc >> constraints/mxu_1100/func.sdc"
command = "make check-1100-clock-slew FINAL_VIEWS=flow"
needs = ["build/mxu_1100/mxu.v", "build/mxu_1100/mxu.spef", "build/mxu_tile_1100/mxu_tile.v",
    "build/mxu_tile_1100/mxu_tile.spef"]
says = "FAIL flat clock slew func"

[[fault]]
name = "slvt_over_tile_1100"
build = "sed 's/^DESIGN slvt_over ;/DESIGN mxu_tile ;/' tests/cases/slvt_over.def > build/mxu_tile_1100/6_final.def"
command = "make check-1100-slvt"
needs = ["build/mxu_1100/6_final.def", "build/mxu_tile_1100/6_final.def"]
says = "rows over the limit"

[[fault]]
name = "tile_chain_balance_1100"
build = "python3 tests/faults/unbalance_chains.py build/mxu_tile_1100/mxu_tile_chains.txt 30"
command = "make check-1100-chains"
needs = ["build/mxu_tile_1100/mxu_tile_chains.txt", "build/mxu_1100/mxu_chains.txt", "build/mxu_1100/mxu_block_chains.txt"]
says = "FAIL chain balance build/mxu_tile_1100/mxu_tile_chains.txt"

[[fault]]
name = "block_scan_swap_1100"
build = "python3 tests/faults/swap_scan_inputs.py build/mxu_1100/mxu.v 'u_port_a.data_q[14]$_DFF_P_' 'u_spine_row_r1.captured[261]$_DFF_P_'"
command = "make check-1100-scan-shift FINAL_VIEWS=flow"
needs = ["build/mxu_1100/mxu.v", "build/mxu_1100/mxu_block_chains.txt", "build/mxu_tile_1100/mxu_tile.v"]
says = "scan_shift: FAIL"

[[fault]]
name = "xcheck_ring_valid_reset_1100"
patch = "tests/faults/xcheck_ring_valid_reset.patch"
command = "make check-1100-xcheck"
needs = []
says = "XCHECK FAIL"

[[fault]]
name = "xcheck_netlist_ring_valid_1100"
build = "python3 tests/faults/float_pin.py build/mxu_1100/mxu.v 'u_ring_node.head_valid$_SDFF_PP0_' D"
command = "make check-1100-xcheck-netlist FINAL_VIEWS=flow"
needs = ["build/mxu_1100/mxu.v", "build/mxu_tile_1100/mxu_tile.v"]
says = "XCHECK FAIL"

[[fault]]
name = "record_tight_clock_1100"
build = "cat tests/faults/record_tight_clock_1100.sdc >> constraints/mxu_1100/func.sdc"
command = "make check-1100-record FINAL_VIEWS=flow"
needs = ["build/mxu_1100/mxu.v", "build/mxu_1100/mxu.spef", "build/mxu_1100/6_final.def",
    "build/mxu_tile_1100/mxu_tile.v", "build/mxu_tile_1100/mxu_tile.spef", "build/mxu_tile_1100/6_final.def"]
says = "r0_c0 crossbar: negative slack"

[[fault]]
name = "view_arc_shift_1100"
build = "python3 tests/cases/liberty_arc_shift.py build/mxu_tile_1100/mxu_tile_ss.lib build/mxu_tile_1100/mxu_tile_ss.lib act_valid setup_rising 60"
command = "make check-1100-views"
needs = ["build/mxu_1100/mxu.v", "build/mxu_1100/mxu.spef", "build/mxu_1100/mxu_ss.lib", "build/mxu_1100/mxu_tt.lib",
    "build/mxu_1100/mxu_ff.lib", "build/mxu_tile_1100/mxu_tile.v", "build/mxu_tile_1100/mxu_tile.spef",
    "build/mxu_tile_1100/mxu_tile_ss.lib", "build/mxu_tile_1100/mxu_tile_tt.lib", "build/mxu_tile_1100/mxu_tile_ff.lib"]
says = "view check mxu_tile SS: FAIL"

[[fault]]
name = "lef_outline_tile_1100"
build = "sed -i 's/^  SIZE 43.74 BY/  SIZE 43.84 BY/' build/mxu_tile_1100/mxu_tile.lef"
command = "make check-1100-lef-pins-tile"
needs = ["build/mxu_tile_1100/mxu_tile.lef"]
says = "outline 43.84 x 43.74"

[[fault]]
name = "lef_pins_moved_1100"
build = "python3 tests/faults/move_lef_pin.py build/mxu_1100/mxu.lef clk 0.1"
command = "make check-1100-lef-pins-top"
needs = ["build/mxu_1100/mxu.lef"]
says = "FAIL lef pins: build/mxu_1100/mxu.lef"
