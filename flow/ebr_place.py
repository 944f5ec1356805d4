import os

# nextpnr --pre-place hook: fixes every block RAM at the site of the table (flow/ebr_sites.txt, or
# EBR_SITES), so that the placer spreads only the logic. A block RAM without a site, a site that is
# not a block RAM, a site used twice or a table entry without its cell stops the run.
table = os.environ.get("EBR_SITES", "flow/ebr_sites.txt")
sites = {}
with open(table) as lines:
    for number, line in enumerate(lines, 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 2:
            raise RuntimeError(f"ebr_place: {table} line {number} is not a cell and a site")
        sites[fields[0]] = fields[1]

if len(set(sites.values())) != len(sites):
    raise RuntimeError(f"ebr_place: {table} uses a site twice")

rams = []
for name, cell in ctx.cells:
    if str(cell.type) == "DP16KD":
        rams.append(str(name))
missing = sorted(set(rams) - set(sites))
unknown = sorted(set(sites) - set(rams))
if missing or unknown:
    raise RuntimeError(f"ebr_place: {len(missing)} block RAMs without a site (first {missing[:3]}), "
                       f"{len(unknown)} sites without their cell (first {unknown[:3]})")

for name in rams:
    bel = sites[name]
    if str(ctx.getBelType(bel)) != "DP16KD":
        raise RuntimeError(f"ebr_place: {bel} of {name} is not a block RAM site")
    if not ctx.checkBelAvail(bel):
        raise RuntimeError(f"ebr_place: {bel} of {name} is taken")
    ctx.bindBel(bel, ctx.cells[name], STRENGTH_USER)
print(f"ebr_place: {len(rams)} block RAMs fixed from {table}")
