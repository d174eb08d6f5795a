import sys

import klayout.lay as lay

source, target, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
image = lay.PixelBuffer.read_png(source)
factor = max(1, round(image.width() / width))
small = lay.PixelBuffer(image.width() // factor, image.height() // factor)

# box filter, with each channel kept to 16 levels so that the file stays small
for y in range(small.height()):
    for x in range(small.width()):
        totals = [0, 0, 0]
        for dy in range(factor):
            for dx in range(factor):
                pixel = image.pixel(x * factor + dx, y * factor + dy)
                totals[0] += (pixel >> 16) & 0xFF
                totals[1] += (pixel >> 8) & 0xFF
                totals[2] += pixel & 0xFF
        red, green, blue = (total // (factor * factor) & 0xF0 for total in totals)
        small.set_pixel(x, y, 0xFF000000 | red << 16 | green << 8 | blue)
small.write_png(target)
