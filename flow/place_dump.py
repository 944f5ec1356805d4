import json
import os

# nextpnr --pre-route hook: writes each cell's site in the form place_png.py reads and each net's
# cells, and with PLACE_STOP set ends the run before routing
cells = {}
for name, cell in ctx.cells:
    entry = {"type": str(cell.type), "attributes": {}}
    if cell.bel is not None:
        entry["attributes"]["NEXTPNR_BEL"] = str(cell.bel)
    cells[str(name)] = entry

# each net's driver and users, for the length figures of flow/long_nets.py
nets = {}
for name, net in ctx.nets:
    users = []
    for user in net.users:
        if user.cell is not None:
            users.append(str(user.cell.name))
    driver = net.driver.cell
    nets[str(name)] = [str(driver.name) if driver is not None else None, users]

path = os.environ.get("PLACE_DUMP", "placed.json")
with open(path, "w") as dump:
    json.dump({"modules": {"top": {"cells": cells}}, "nets": nets}, dump)
print(f"place_dump: {len(cells)} cells to {path}")

if os.environ.get("PLACE_STOP"):
    os._exit(0)
