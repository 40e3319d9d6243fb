# Each link core sits beside its own lanes, the queue and MACs between them
ctx.createRectangularRegion("plane_a", 0, 0, 42, 95)
ctx.createRectangularRegion("plane_b", 84, 0, 126, 95)

for name, cell in ctx.cells:
    if name.startswith("link_a."):
        ctx.constrainCellToRegion(name, "plane_a")
    elif name.startswith("link_b."):
        ctx.constrainCellToRegion(name, "plane_b")
