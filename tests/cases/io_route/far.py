# Pad registers in the far corners of the device, for planted route misses:
# the SDRAM data registers bottom left, the FIFOADR1 register top right
ctx.createRectangularRegion("far", 2, 85, 8, 93)
ctx.createRectangularRegion("far_usb", 118, 2, 124, 8)
for name, cell in ctx.cells:
    if name.startswith("pad[") and str(cell.type) == "TRELLIS_FF":
        ctx.constrainCellToRegion(name, "far")
    elif "fifoadr" in name and str(cell.type) == "TRELLIS_FF":
        ctx.constrainCellToRegion(name, "far_usb")
