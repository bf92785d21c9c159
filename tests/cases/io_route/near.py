# FIFOADR1 registers beside their pad, where the whole design's placer leaves
# them and the static placer of this small design does not
ctx.createRectangularRegion("near_usb", 12, 88, 24, 93)
for name, cell in ctx.cells:
    if ("fifoadr" in name or "select" in name) and str(cell.type) == "TRELLIS_FF":
        ctx.constrainCellToRegion(name, "near_usb")
