# Layout picture shrink
import sys

import klayout.lay as lay

source, target, factor = sys.argv[1], sys.argv[2], int(sys.argv[3])
image = lay.PixelBuffer.read_png(source)
width = image.width() // factor
height = image.height() // factor
small = lay.PixelBuffer(width, height)

# Average each square of pixels
for y in range(height):
    for x in range(width):
        sums = [0, 0, 0]
        for dy in range(factor):
            for dx in range(factor):
                pixel = image.pixel(x * factor + dx, y * factor + dy)
                sums[0] += (pixel >> 16) & 0xff
                sums[1] += (pixel >> 8) & 0xff
                sums[2] += pixel & 0xff
        count = factor * factor
        small.set_pixel(x, y, 0xff000000 | (sums[0] // count) << 16 | (sums[1] // count) << 8 | sums[2] // count)

small.write_png(target)
print(f"picture: wrote {target}, {width} x {height}")
