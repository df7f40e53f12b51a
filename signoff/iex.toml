include = "signoff/iex.limits.toml"
design = "design.json"
patience = 4

[vars]
stage = "6_final"

[files]
synth = "build/iex/1_synth.v"
odb = "build/iex/$stage.odb"
gds = "build/iex/6_final.gds"

# MACROS
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/iex_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/iex_shift.sdc"]

# POWER
# The SoC's feed points, where its strap rows cross the block's M9 straps of
# their net, as flow/pdn.tcl writes them to reports/power_sources.toml for
# this core (one line per strap row).
[power]
sources.VDD = [
  ["M9", 4.555, 8.16], ["M9", 7.455, 8.16], ["M9", 10.355, 8.16], ["M9", 13.255, 8.16], ["M9", 16.155, 8.16], ["M9", 19.055, 8.16], ["M9", 21.955, 8.16], ["M9", 24.855, 8.16], ["M9", 27.755, 8.16], ["M9", 30.655, 8.16], ["M9", 33.555, 8.16], ["M9", 36.455, 8.16], ["M9", 39.355, 8.16], ["M9", 42.255, 8.16], ["M9", 45.155, 8.16], ["M9", 48.055, 8.16], ["M9", 50.955, 8.16], ["M9", 53.855, 8.16], ["M9", 56.755, 8.16], ["M9", 59.655, 8.16], ["M9", 62.555, 8.16], ["M9", 65.455, 8.16], ["M9", 68.355, 8.16], ["M9", 71.255, 8.16], ["M9", 74.155, 8.16], ["M9", 77.055, 8.16], ["M9", 79.955, 8.16], ["M9", 82.855, 8.16], ["M9", 85.755, 8.16], ["M9", 88.655, 8.16], ["M9", 91.555, 8.16], ["M9", 94.455, 8.16], ["M9", 97.355, 8.16], ["M9", 100.255, 8.16], ["M9", 103.155, 8.16], ["M9", 106.055, 8.16], ["M9", 108.955, 8.16], ["M9", 111.855, 8.16], ["M9", 114.755, 8.16], ["M9", 117.655, 8.16], ["M9", 120.555, 8.16], ["M9", 123.455, 8.16], ["M9", 126.355, 8.16], ["M9", 129.255, 8.16], ["M9", 132.155, 8.16], ["M9", 135.055, 8.16], ["M9", 137.955, 8.16], ["M9", 140.855, 8.16], ["M9", 143.755, 8.16], ["M9", 146.655, 8.16], ["M9", 149.555, 8.16], ["M9", 152.455, 8.16], ["M9", 155.355, 8.16], ["M9", 158.255, 8.16], ["M9", 161.155, 8.16], ["M9", 164.055, 8.16], ["M9", 166.955, 8.16], ["M9", 169.855, 8.16], ["M9", 172.755, 8.16], ["M9", 175.655, 8.16], ["M9", 178.555, 8.16], ["M9", 181.455, 8.16], ["M9", 184.355, 8.16], ["M9", 187.255, 8.16],
  ["M9", 4.555, 32.16], ["M9", 7.455, 32.16], ["M9", 10.355, 32.16], ["M9", 13.255, 32.16], ["M9", 16.155, 32.16], ["M9", 19.055, 32.16], ["M9", 21.955, 32.16], ["M9", 24.855, 32.16], ["M9", 27.755, 32.16], ["M9", 30.655, 32.16], ["M9", 33.555, 32.16], ["M9", 36.455, 32.16], ["M9", 39.355, 32.16], ["M9", 42.255, 32.16], ["M9", 45.155, 32.16], ["M9", 48.055, 32.16], ["M9", 50.955, 32.16], ["M9", 53.855, 32.16], ["M9", 56.755, 32.16], ["M9", 59.655, 32.16], ["M9", 62.555, 32.16], ["M9", 65.455, 32.16], ["M9", 68.355, 32.16], ["M9", 71.255, 32.16], ["M9", 74.155, 32.16], ["M9", 77.055, 32.16], ["M9", 79.955, 32.16], ["M9", 82.855, 32.16], ["M9", 85.755, 32.16], ["M9", 88.655, 32.16], ["M9", 91.555, 32.16], ["M9", 94.455, 32.16], ["M9", 97.355, 32.16], ["M9", 100.255, 32.16], ["M9", 103.155, 32.16], ["M9", 106.055, 32.16], ["M9", 108.955, 32.16], ["M9", 111.855, 32.16], ["M9", 114.755, 32.16], ["M9", 117.655, 32.16], ["M9", 120.555, 32.16], ["M9", 123.455, 32.16], ["M9", 126.355, 32.16], ["M9", 129.255, 32.16], ["M9", 132.155, 32.16], ["M9", 135.055, 32.16], ["M9", 137.955, 32.16], ["M9", 140.855, 32.16], ["M9", 143.755, 32.16], ["M9", 146.655, 32.16], ["M9", 149.555, 32.16], ["M9", 152.455, 32.16], ["M9", 155.355, 32.16], ["M9", 158.255, 32.16], ["M9", 161.155, 32.16], ["M9", 164.055, 32.16], ["M9", 166.955, 32.16], ["M9", 169.855, 32.16], ["M9", 172.755, 32.16], ["M9", 175.655, 32.16], ["M9", 178.555, 32.16], ["M9", 181.455, 32.16], ["M9", 184.355, 32.16], ["M9", 187.255, 32.16],
  ["M9", 4.555, 56.16], ["M9", 7.455, 56.16], ["M9", 10.355, 56.16], ["M9", 13.255, 56.16], ["M9", 16.155, 56.16], ["M9", 19.055, 56.16], ["M9", 21.955, 56.16], ["M9", 24.855, 56.16], ["M9", 27.755, 56.16], ["M9", 30.655, 56.16], ["M9", 33.555, 56.16], ["M9", 36.455, 56.16], ["M9", 39.355, 56.16], ["M9", 42.255, 56.16], ["M9", 45.155, 56.16], ["M9", 48.055, 56.16], ["M9", 50.955, 56.16], ["M9", 53.855, 56.16], ["M9", 56.755, 56.16], ["M9", 59.655, 56.16], ["M9", 62.555, 56.16], ["M9", 65.455, 56.16], ["M9", 68.355, 56.16], ["M9", 71.255, 56.16], ["M9", 74.155, 56.16], ["M9", 77.055, 56.16], ["M9", 79.955, 56.16], ["M9", 82.855, 56.16], ["M9", 85.755, 56.16], ["M9", 88.655, 56.16], ["M9", 91.555, 56.16], ["M9", 94.455, 56.16], ["M9", 97.355, 56.16], ["M9", 100.255, 56.16], ["M9", 103.155, 56.16], ["M9", 106.055, 56.16], ["M9", 108.955, 56.16], ["M9", 111.855, 56.16], ["M9", 114.755, 56.16], ["M9", 117.655, 56.16], ["M9", 120.555, 56.16], ["M9", 123.455, 56.16], ["M9", 126.355, 56.16], ["M9", 129.255, 56.16], ["M9", 132.155, 56.16], ["M9", 135.055, 56.16], ["M9", 137.955, 56.16], ["M9", 140.855, 56.16], ["M9", 143.755, 56.16], ["M9", 146.655, 56.16], ["M9", 149.555, 56.16], ["M9", 152.455, 56.16], ["M9", 155.355, 56.16], ["M9", 158.255, 56.16], ["M9", 161.155, 56.16], ["M9", 164.055, 56.16], ["M9", 166.955, 56.16], ["M9", 169.855, 56.16], ["M9", 172.755, 56.16], ["M9", 175.655, 56.16], ["M9", 178.555, 56.16], ["M9", 181.455, 56.16], ["M9", 184.355, 56.16], ["M9", 187.255, 56.16],
  ["M9", 4.555, 80.16], ["M9", 7.455, 80.16], ["M9", 10.355, 80.16], ["M9", 13.255, 80.16], ["M9", 16.155, 80.16], ["M9", 19.055, 80.16], ["M9", 21.955, 80.16], ["M9", 24.855, 80.16], ["M9", 27.755, 80.16], ["M9", 30.655, 80.16], ["M9", 33.555, 80.16], ["M9", 36.455, 80.16], ["M9", 39.355, 80.16], ["M9", 42.255, 80.16], ["M9", 45.155, 80.16], ["M9", 48.055, 80.16], ["M9", 50.955, 80.16], ["M9", 53.855, 80.16], ["M9", 56.755, 80.16], ["M9", 59.655, 80.16], ["M9", 62.555, 80.16], ["M9", 65.455, 80.16], ["M9", 68.355, 80.16], ["M9", 71.255, 80.16], ["M9", 74.155, 80.16], ["M9", 77.055, 80.16], ["M9", 79.955, 80.16], ["M9", 82.855, 80.16], ["M9", 85.755, 80.16], ["M9", 88.655, 80.16], ["M9", 91.555, 80.16], ["M9", 94.455, 80.16], ["M9", 97.355, 80.16], ["M9", 100.255, 80.16], ["M9", 103.155, 80.16], ["M9", 106.055, 80.16], ["M9", 108.955, 80.16], ["M9", 111.855, 80.16], ["M9", 114.755, 80.16], ["M9", 117.655, 80.16], ["M9", 120.555, 80.16], ["M9", 123.455, 80.16], ["M9", 126.355, 80.16], ["M9", 129.255, 80.16], ["M9", 132.155, 80.16], ["M9", 135.055, 80.16], ["M9", 137.955, 80.16], ["M9", 140.855, 80.16], ["M9", 143.755, 80.16], ["M9", 146.655, 80.16], ["M9", 149.555, 80.16], ["M9", 152.455, 80.16], ["M9", 155.355, 80.16], ["M9", 158.255, 80.16], ["M9", 161.155, 80.16], ["M9", 164.055, 80.16], ["M9", 166.955, 80.16], ["M9", 169.855, 80.16], ["M9", 172.755, 80.16], ["M9", 175.655, 80.16], ["M9", 178.555, 80.16], ["M9", 181.455, 80.16], ["M9", 184.355, 80.16], ["M9", 187.255, 80.16],
  ["M9", 4.555, 104.16], ["M9", 7.455, 104.16], ["M9", 10.355, 104.16], ["M9", 13.255, 104.16], ["M9", 16.155, 104.16], ["M9", 19.055, 104.16], ["M9", 21.955, 104.16], ["M9", 24.855, 104.16], ["M9", 27.755, 104.16], ["M9", 30.655, 104.16], ["M9", 33.555, 104.16], ["M9", 36.455, 104.16], ["M9", 39.355, 104.16], ["M9", 42.255, 104.16], ["M9", 45.155, 104.16], ["M9", 48.055, 104.16], ["M9", 50.955, 104.16], ["M9", 53.855, 104.16], ["M9", 56.755, 104.16], ["M9", 59.655, 104.16], ["M9", 62.555, 104.16], ["M9", 65.455, 104.16], ["M9", 68.355, 104.16], ["M9", 71.255, 104.16], ["M9", 74.155, 104.16], ["M9", 77.055, 104.16], ["M9", 79.955, 104.16], ["M9", 82.855, 104.16], ["M9", 85.755, 104.16], ["M9", 88.655, 104.16], ["M9", 91.555, 104.16], ["M9", 94.455, 104.16], ["M9", 97.355, 104.16], ["M9", 100.255, 104.16], ["M9", 103.155, 104.16], ["M9", 106.055, 104.16], ["M9", 108.955, 104.16], ["M9", 111.855, 104.16], ["M9", 114.755, 104.16], ["M9", 117.655, 104.16], ["M9", 120.555, 104.16], ["M9", 123.455, 104.16], ["M9", 126.355, 104.16], ["M9", 129.255, 104.16], ["M9", 132.155, 104.16], ["M9", 135.055, 104.16], ["M9", 137.955, 104.16], ["M9", 140.855, 104.16], ["M9", 143.755, 104.16], ["M9", 146.655, 104.16], ["M9", 149.555, 104.16], ["M9", 152.455, 104.16], ["M9", 155.355, 104.16], ["M9", 158.255, 104.16], ["M9", 161.155, 104.16], ["M9", 164.055, 104.16], ["M9", 166.955, 104.16], ["M9", 169.855, 104.16], ["M9", 172.755, 104.16], ["M9", 175.655, 104.16], ["M9", 178.555, 104.16], ["M9", 181.455, 104.16], ["M9", 184.355, 104.16], ["M9", 187.255, 104.16],
  ["M9", 4.555, 128.16], ["M9", 7.455, 128.16], ["M9", 10.355, 128.16], ["M9", 13.255, 128.16], ["M9", 16.155, 128.16], ["M9", 19.055, 128.16], ["M9", 21.955, 128.16], ["M9", 24.855, 128.16], ["M9", 27.755, 128.16], ["M9", 30.655, 128.16], ["M9", 33.555, 128.16], ["M9", 36.455, 128.16], ["M9", 39.355, 128.16], ["M9", 42.255, 128.16], ["M9", 45.155, 128.16], ["M9", 48.055, 128.16], ["M9", 50.955, 128.16], ["M9", 53.855, 128.16], ["M9", 56.755, 128.16], ["M9", 59.655, 128.16], ["M9", 62.555, 128.16], ["M9", 65.455, 128.16], ["M9", 68.355, 128.16], ["M9", 71.255, 128.16], ["M9", 74.155, 128.16], ["M9", 77.055, 128.16], ["M9", 79.955, 128.16], ["M9", 82.855, 128.16], ["M9", 85.755, 128.16], ["M9", 88.655, 128.16], ["M9", 91.555, 128.16], ["M9", 94.455, 128.16], ["M9", 97.355, 128.16], ["M9", 100.255, 128.16], ["M9", 103.155, 128.16], ["M9", 106.055, 128.16], ["M9", 108.955, 128.16], ["M9", 111.855, 128.16], ["M9", 114.755, 128.16], ["M9", 117.655, 128.16], ["M9", 120.555, 128.16], ["M9", 123.455, 128.16], ["M9", 126.355, 128.16], ["M9", 129.255, 128.16], ["M9", 132.155, 128.16], ["M9", 135.055, 128.16], ["M9", 137.955, 128.16], ["M9", 140.855, 128.16], ["M9", 143.755, 128.16], ["M9", 146.655, 128.16], ["M9", 149.555, 128.16], ["M9", 152.455, 128.16], ["M9", 155.355, 128.16], ["M9", 158.255, 128.16], ["M9", 161.155, 128.16], ["M9", 164.055, 128.16], ["M9", 166.955, 128.16], ["M9", 169.855, 128.16], ["M9", 172.755, 128.16], ["M9", 175.655, 128.16], ["M9", 178.555, 128.16], ["M9", 181.455, 128.16], ["M9", 184.355, 128.16], ["M9", 187.255, 128.16],
]
sources.VSS = [
  ["M9", 3.105, 20.16], ["M9", 6.005, 20.16], ["M9", 8.905, 20.16], ["M9", 11.805, 20.16], ["M9", 14.705, 20.16], ["M9", 17.605, 20.16], ["M9", 20.505, 20.16], ["M9", 23.405, 20.16], ["M9", 26.305, 20.16], ["M9", 29.205, 20.16], ["M9", 32.105, 20.16], ["M9", 35.005, 20.16], ["M9", 37.905, 20.16], ["M9", 40.805, 20.16], ["M9", 43.705, 20.16], ["M9", 46.605, 20.16], ["M9", 49.505, 20.16], ["M9", 52.405, 20.16], ["M9", 55.305, 20.16], ["M9", 58.205, 20.16], ["M9", 61.105, 20.16], ["M9", 64.005, 20.16], ["M9", 66.905, 20.16], ["M9", 69.805, 20.16], ["M9", 72.705, 20.16], ["M9", 75.605, 20.16], ["M9", 78.505, 20.16], ["M9", 81.405, 20.16], ["M9", 84.305, 20.16], ["M9", 87.205, 20.16], ["M9", 90.105, 20.16], ["M9", 93.005, 20.16], ["M9", 95.905, 20.16], ["M9", 98.805, 20.16], ["M9", 101.705, 20.16], ["M9", 104.605, 20.16], ["M9", 107.505, 20.16], ["M9", 110.405, 20.16], ["M9", 113.305, 20.16], ["M9", 116.205, 20.16], ["M9", 119.105, 20.16], ["M9", 122.005, 20.16], ["M9", 124.905, 20.16], ["M9", 127.805, 20.16], ["M9", 130.705, 20.16], ["M9", 133.605, 20.16], ["M9", 136.505, 20.16], ["M9", 139.405, 20.16], ["M9", 142.305, 20.16], ["M9", 145.205, 20.16], ["M9", 148.105, 20.16], ["M9", 151.005, 20.16], ["M9", 153.905, 20.16], ["M9", 156.805, 20.16], ["M9", 159.705, 20.16], ["M9", 162.605, 20.16], ["M9", 165.505, 20.16], ["M9", 168.405, 20.16], ["M9", 171.305, 20.16], ["M9", 174.205, 20.16], ["M9", 177.105, 20.16], ["M9", 180.005, 20.16], ["M9", 182.905, 20.16], ["M9", 185.805, 20.16],
  ["M9", 3.105, 44.16], ["M9", 6.005, 44.16], ["M9", 8.905, 44.16], ["M9", 11.805, 44.16], ["M9", 14.705, 44.16], ["M9", 17.605, 44.16], ["M9", 20.505, 44.16], ["M9", 23.405, 44.16], ["M9", 26.305, 44.16], ["M9", 29.205, 44.16], ["M9", 32.105, 44.16], ["M9", 35.005, 44.16], ["M9", 37.905, 44.16], ["M9", 40.805, 44.16], ["M9", 43.705, 44.16], ["M9", 46.605, 44.16], ["M9", 49.505, 44.16], ["M9", 52.405, 44.16], ["M9", 55.305, 44.16], ["M9", 58.205, 44.16], ["M9", 61.105, 44.16], ["M9", 64.005, 44.16], ["M9", 66.905, 44.16], ["M9", 69.805, 44.16], ["M9", 72.705, 44.16], ["M9", 75.605, 44.16], ["M9", 78.505, 44.16], ["M9", 81.405, 44.16], ["M9", 84.305, 44.16], ["M9", 87.205, 44.16], ["M9", 90.105, 44.16], ["M9", 93.005, 44.16], ["M9", 95.905, 44.16], ["M9", 98.805, 44.16], ["M9", 101.705, 44.16], ["M9", 104.605, 44.16], ["M9", 107.505, 44.16], ["M9", 110.405, 44.16], ["M9", 113.305, 44.16], ["M9", 116.205, 44.16], ["M9", 119.105, 44.16], ["M9", 122.005, 44.16], ["M9", 124.905, 44.16], ["M9", 127.805, 44.16], ["M9", 130.705, 44.16], ["M9", 133.605, 44.16], ["M9", 136.505, 44.16], ["M9", 139.405, 44.16], ["M9", 142.305, 44.16], ["M9", 145.205, 44.16], ["M9", 148.105, 44.16], ["M9", 151.005, 44.16], ["M9", 153.905, 44.16], ["M9", 156.805, 44.16], ["M9", 159.705, 44.16], ["M9", 162.605, 44.16], ["M9", 165.505, 44.16], ["M9", 168.405, 44.16], ["M9", 171.305, 44.16], ["M9", 174.205, 44.16], ["M9", 177.105, 44.16], ["M9", 180.005, 44.16], ["M9", 182.905, 44.16], ["M9", 185.805, 44.16],
  ["M9", 3.105, 68.16], ["M9", 6.005, 68.16], ["M9", 8.905, 68.16], ["M9", 11.805, 68.16], ["M9", 14.705, 68.16], ["M9", 17.605, 68.16], ["M9", 20.505, 68.16], ["M9", 23.405, 68.16], ["M9", 26.305, 68.16], ["M9", 29.205, 68.16], ["M9", 32.105, 68.16], ["M9", 35.005, 68.16], ["M9", 37.905, 68.16], ["M9", 40.805, 68.16], ["M9", 43.705, 68.16], ["M9", 46.605, 68.16], ["M9", 49.505, 68.16], ["M9", 52.405, 68.16], ["M9", 55.305, 68.16], ["M9", 58.205, 68.16], ["M9", 61.105, 68.16], ["M9", 64.005, 68.16], ["M9", 66.905, 68.16], ["M9", 69.805, 68.16], ["M9", 72.705, 68.16], ["M9", 75.605, 68.16], ["M9", 78.505, 68.16], ["M9", 81.405, 68.16], ["M9", 84.305, 68.16], ["M9", 87.205, 68.16], ["M9", 90.105, 68.16], ["M9", 93.005, 68.16], ["M9", 95.905, 68.16], ["M9", 98.805, 68.16], ["M9", 101.705, 68.16], ["M9", 104.605, 68.16], ["M9", 107.505, 68.16], ["M9", 110.405, 68.16], ["M9", 113.305, 68.16], ["M9", 116.205, 68.16], ["M9", 119.105, 68.16], ["M9", 122.005, 68.16], ["M9", 124.905, 68.16], ["M9", 127.805, 68.16], ["M9", 130.705, 68.16], ["M9", 133.605, 68.16], ["M9", 136.505, 68.16], ["M9", 139.405, 68.16], ["M9", 142.305, 68.16], ["M9", 145.205, 68.16], ["M9", 148.105, 68.16], ["M9", 151.005, 68.16], ["M9", 153.905, 68.16], ["M9", 156.805, 68.16], ["M9", 159.705, 68.16], ["M9", 162.605, 68.16], ["M9", 165.505, 68.16], ["M9", 168.405, 68.16], ["M9", 171.305, 68.16], ["M9", 174.205, 68.16], ["M9", 177.105, 68.16], ["M9", 180.005, 68.16], ["M9", 182.905, 68.16], ["M9", 185.805, 68.16],
  ["M9", 3.105, 92.16], ["M9", 6.005, 92.16], ["M9", 8.905, 92.16], ["M9", 11.805, 92.16], ["M9", 14.705, 92.16], ["M9", 17.605, 92.16], ["M9", 20.505, 92.16], ["M9", 23.405, 92.16], ["M9", 26.305, 92.16], ["M9", 29.205, 92.16], ["M9", 32.105, 92.16], ["M9", 35.005, 92.16], ["M9", 37.905, 92.16], ["M9", 40.805, 92.16], ["M9", 43.705, 92.16], ["M9", 46.605, 92.16], ["M9", 49.505, 92.16], ["M9", 52.405, 92.16], ["M9", 55.305, 92.16], ["M9", 58.205, 92.16], ["M9", 61.105, 92.16], ["M9", 64.005, 92.16], ["M9", 66.905, 92.16], ["M9", 69.805, 92.16], ["M9", 72.705, 92.16], ["M9", 75.605, 92.16], ["M9", 78.505, 92.16], ["M9", 81.405, 92.16], ["M9", 84.305, 92.16], ["M9", 87.205, 92.16], ["M9", 90.105, 92.16], ["M9", 93.005, 92.16], ["M9", 95.905, 92.16], ["M9", 98.805, 92.16], ["M9", 101.705, 92.16], ["M9", 104.605, 92.16], ["M9", 107.505, 92.16], ["M9", 110.405, 92.16], ["M9", 113.305, 92.16], ["M9", 116.205, 92.16], ["M9", 119.105, 92.16], ["M9", 122.005, 92.16], ["M9", 124.905, 92.16], ["M9", 127.805, 92.16], ["M9", 130.705, 92.16], ["M9", 133.605, 92.16], ["M9", 136.505, 92.16], ["M9", 139.405, 92.16], ["M9", 142.305, 92.16], ["M9", 145.205, 92.16], ["M9", 148.105, 92.16], ["M9", 151.005, 92.16], ["M9", 153.905, 92.16], ["M9", 156.805, 92.16], ["M9", 159.705, 92.16], ["M9", 162.605, 92.16], ["M9", 165.505, 92.16], ["M9", 168.405, 92.16], ["M9", 171.305, 92.16], ["M9", 174.205, 92.16], ["M9", 177.105, 92.16], ["M9", 180.005, 92.16], ["M9", 182.905, 92.16], ["M9", 185.805, 92.16],
  ["M9", 3.105, 116.16], ["M9", 6.005, 116.16], ["M9", 8.905, 116.16], ["M9", 11.805, 116.16], ["M9", 14.705, 116.16], ["M9", 17.605, 116.16], ["M9", 20.505, 116.16], ["M9", 23.405, 116.16], ["M9", 26.305, 116.16], ["M9", 29.205, 116.16], ["M9", 32.105, 116.16], ["M9", 35.005, 116.16], ["M9", 37.905, 116.16], ["M9", 40.805, 116.16], ["M9", 43.705, 116.16], ["M9", 46.605, 116.16], ["M9", 49.505, 116.16], ["M9", 52.405, 116.16], ["M9", 55.305, 116.16], ["M9", 58.205, 116.16], ["M9", 61.105, 116.16], ["M9", 64.005, 116.16], ["M9", 66.905, 116.16], ["M9", 69.805, 116.16], ["M9", 72.705, 116.16], ["M9", 75.605, 116.16], ["M9", 78.505, 116.16], ["M9", 81.405, 116.16], ["M9", 84.305, 116.16], ["M9", 87.205, 116.16], ["M9", 90.105, 116.16], ["M9", 93.005, 116.16], ["M9", 95.905, 116.16], ["M9", 98.805, 116.16], ["M9", 101.705, 116.16], ["M9", 104.605, 116.16], ["M9", 107.505, 116.16], ["M9", 110.405, 116.16], ["M9", 113.305, 116.16], ["M9", 116.205, 116.16], ["M9", 119.105, 116.16], ["M9", 122.005, 116.16], ["M9", 124.905, 116.16], ["M9", 127.805, 116.16], ["M9", 130.705, 116.16], ["M9", 133.605, 116.16], ["M9", 136.505, 116.16], ["M9", 139.405, 116.16], ["M9", 142.305, 116.16], ["M9", 145.205, 116.16], ["M9", 148.105, 116.16], ["M9", 151.005, 116.16], ["M9", 153.905, 116.16], ["M9", 156.805, 116.16], ["M9", 159.705, 116.16], ["M9", 162.605, 116.16], ["M9", 165.505, 116.16], ["M9", 168.405, 116.16], ["M9", 171.305, 116.16], ["M9", 174.205, 116.16], ["M9", 177.105, 116.16], ["M9", 180.005, 116.16], ["M9", 182.905, 116.16], ["M9", 185.805, 116.16],
  ["M9", 3.105, 140.16], ["M9", 6.005, 140.16], ["M9", 8.905, 140.16], ["M9", 11.805, 140.16], ["M9", 14.705, 140.16], ["M9", 17.605, 140.16], ["M9", 20.505, 140.16], ["M9", 23.405, 140.16], ["M9", 26.305, 140.16], ["M9", 29.205, 140.16], ["M9", 32.105, 140.16], ["M9", 35.005, 140.16], ["M9", 37.905, 140.16], ["M9", 40.805, 140.16], ["M9", 43.705, 140.16], ["M9", 46.605, 140.16], ["M9", 49.505, 140.16], ["M9", 52.405, 140.16], ["M9", 55.305, 140.16], ["M9", 58.205, 140.16], ["M9", 61.105, 140.16], ["M9", 64.005, 140.16], ["M9", 66.905, 140.16], ["M9", 69.805, 140.16], ["M9", 72.705, 140.16], ["M9", 75.605, 140.16], ["M9", 78.505, 140.16], ["M9", 81.405, 140.16], ["M9", 84.305, 140.16], ["M9", 87.205, 140.16], ["M9", 90.105, 140.16], ["M9", 93.005, 140.16], ["M9", 95.905, 140.16], ["M9", 98.805, 140.16], ["M9", 101.705, 140.16], ["M9", 104.605, 140.16], ["M9", 107.505, 140.16], ["M9", 110.405, 140.16], ["M9", 113.305, 140.16], ["M9", 116.205, 140.16], ["M9", 119.105, 140.16], ["M9", 122.005, 140.16], ["M9", 124.905, 140.16], ["M9", 127.805, 140.16], ["M9", 130.705, 140.16], ["M9", 133.605, 140.16], ["M9", 136.505, 140.16], ["M9", 139.405, 140.16], ["M9", 142.305, 140.16], ["M9", 145.205, 140.16], ["M9", 148.105, 140.16], ["M9", 151.005, 140.16], ["M9", 153.905, 140.16], ["M9", 156.805, 140.16], ["M9", 159.705, 140.16], ["M9", 162.605, 140.16], ["M9", 165.505, 140.16], ["M9", 168.405, 140.16], ["M9", 171.305, 140.16], ["M9", 174.205, 140.16], ["M9", 177.105, 140.16], ["M9", 180.005, 140.16], ["M9", 182.905, 140.16], ["M9", 185.805, 140.16],
]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and chains stitched by placement after synthesis"

# PORT BUDGETS NOT IN THE LOCKED LIMITS
# The specification's choices: dec_ready mirrors the decode inputs, hresetn is
# an AHB-side input, and in shift mode every port keeps its functional share
# of the 10 ns period.
[[timing.port]]
name = "dec_ready"
modes = ["func"]
output_ns = [0.0, 0.53]

[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 1.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.59]
output_ns = [0.0, 0.59]

[[timing.port]]
name = "dec_*"
modes = ["shift"]
input_ns = [0.0, 4.51]
output_ns = [0.0, 4.51]

[[timing.port]]
name = "rdr_*"
modes = ["shift"]
output_ns = [0.0, 5.44]

[[timing.port]]
name = "mem_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 5.02]

[[timing.port]]
name = "cpx_*"
modes = ["shift"]
input_ns = [0.0, 5.02]
output_ns = [0.0, 5.02]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "hresetn"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.stages"]
modes = ["func"]
reason = "rst_n asserts asynchronously and the reset synchronizer releases it on clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.core_in_reset", "u_ahb.core_reset_echo", "u_ahb.core_reset_request", "u_ahb.hclk_reset_request"]
reason = "bridge reset handshake: each half's reset request and echo levels enter the other clock through two flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.request_toggle", "u_ahb.acknowledge_toggle"]
gated_by = ["u_ahb.u_bridge_core.hold", "u_ahb.u_bridge_hclk.hold"]
reason = "bridge request and acknowledge toggles, one each way through two flops; each half's reset hold clears its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.request_write", "u_ahb.register_address", "u_ahb.u_config.counter_selected", "u_ahb.register_write_data"]
reason = "request fields held in hclk flops from the request toggle until the acknowledge returns; the core half takes them after its synchronized toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.core_read_data"]
to = ["ahb_hrdata"]
reason = "read data held in core flops until the next request; the AHB half takes it after its synchronized acknowledge toggle changes"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["ahb_hrdata[16]", "ahb_hrdata[17]", "ahb_hrdata[18]", "ahb_hrdata[19]", "ahb_hrdata[20]", "ahb_hrdata[21]", "ahb_hrdata[22]", "ahb_hrdata[23]", "ahb_hrdata[24]", "ahb_hrdata[25]", "ahb_hrdata[26]", "ahb_hrdata[27]", "ahb_hrdata[28]", "ahb_hrdata[29]", "ahb_hrdata[30]", "ahb_hrdata[31]", "rdr_target[0]", "rdr_target[1]"]
reason = "no register is wider than 16 bits, and redirect targets are word aligned"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[3]", "ahb_hwdata[4]", "ahb_hwdata[5]", "ahb_hwdata[6]", "ahb_hwdata[7]", "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "SEQ is taken as NONSEQ, and no register holds more than three written bits"
