# Function sign-off settings of the tile, tested where it stands in the top's bench

design = "designs/pfe_tile.json"

# The top's action table, which the bench runs around the tile
[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]
