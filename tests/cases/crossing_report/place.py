ctx.createRectangularRegion("stop_corner", 123, 44, 124, 46)
ctx.constrainCellToRegion("stop_launch", "stop_corner")
ctx.constrainCellToRegion("stop_flop", "stop_corner")
