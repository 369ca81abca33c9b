"""Marks on a layout picture: every SRAM's unit name, every spare cluster
and, after a metal-only change, the spare cells that it uses.

The viewer names a macro only where its name fits inside the macro, so
u_loop's SRAM, 64 um tall, goes without one. This script reads the DEF
that the picture was drawn from, writes each SRAM's unit name in its
top-left corner, draws a square around the middle of each spare cluster
and a legend in the bottom margin. Given a list of used spares, it fills a
dot on each of them and draws their clusters' squares in yellow. The viewer centres the die in the
picture at the resolution it was given, which is how DEF coordinates are
turned into pixels.

Usage: python picture_marks.py DEF PNG_IN PNG_OUT MICRONS_PER_PIXEL LEFS [USED_SPARES]
"""

import re
import sys

import klayout.lay as lay

# 5 x 7 glyphs, one string per row, '#' for a lit pixel
GLYPHS = {
    "a": ["     ", "     ", " ### ", "    #", " ####", "#   #", " ####"],
    "b": ["#    ", "#    ", "#### ", "#   #", "#   #", "#   #", "#### "],
    "c": ["     ", "     ", " ####", "#    ", "#    ", "#    ", " ####"],
    "d": ["    #", "    #", " ####", "#   #", "#   #", "#   #", " ####"],
    "e": ["     ", "     ", " ### ", "#   #", "#####", "#    ", " ####"],
    "f": ["  ## ", " #   ", "#### ", " #   ", " #   ", " #   ", " #   "],
    "g": ["     ", " ####", "#   #", "#   #", " ####", "    #", " ### "],
    "h": ["#    ", "#    ", "#### ", "#   #", "#   #", "#   #", "#   #"],
    "i": ["  #  ", "     ", " ##  ", "  #  ", "  #  ", "  #  ", " ### "],
    "j": ["   # ", "     ", "  ## ", "   # ", "   # ", "#  # ", " ##  "],
    "k": ["#    ", "#    ", "#  # ", "# #  ", "##   ", "# #  ", "#  # "],
    "l": [" ##  ", "  #  ", "  #  ", "  #  ", "  #  ", "  #  ", " ### "],
    "m": ["     ", "     ", "## # ", "# # #", "# # #", "# # #", "# # #"],
    "n": ["     ", "     ", "#### ", "#   #", "#   #", "#   #", "#   #"],
    "o": ["     ", "     ", " ### ", "#   #", "#   #", "#   #", " ### "],
    "p": ["     ", "#### ", "#   #", "#   #", "#### ", "#    ", "#    "],
    "q": ["     ", " ####", "#   #", "#   #", " ####", "    #", "    #"],
    "r": ["     ", "     ", "# ## ", "##   ", "#    ", "#    ", "#    "],
    "s": ["     ", "     ", " ####", "#    ", " ### ", "    #", "#### "],
    "t": [" #   ", " #   ", "#### ", " #   ", " #   ", " #   ", "  ## "],
    "u": ["     ", "     ", "#   #", "#   #", "#   #", "#   #", " ####"],
    "v": ["     ", "     ", "#   #", "#   #", "#   #", " # # ", "  #  "],
    "w": ["     ", "     ", "#   #", "# # #", "# # #", "# # #", " # # "],
    "x": ["     ", "     ", "#   #", " # # ", "  #  ", " # # ", "#   #"],
    "y": ["     ", "#   #", "#   #", "#   #", " ####", "    #", " ### "],
    "z": ["     ", "     ", "#####", "   # ", "  #  ", " #   ", "#####"],
    "0": [" ### ", "#   #", "#  ##", "# # #", "##  #", "#   #", " ### "],
    "1": ["  #  ", " ##  ", "  #  ", "  #  ", "  #  ", "  #  ", " ### "],
    "2": [" ### ", "#   #", "    #", "   # ", "  #  ", " #   ", "#####"],
    "3": ["#####", "   # ", "  #  ", "   # ", "    #", "#   #", " ### "],
    "4": ["   # ", "  ## ", " # # ", "#  # ", "#####", "   # ", "   # "],
    "5": ["#####", "#    ", "#### ", "    #", "    #", "#   #", " ### "],
    "6": ["  ## ", " #   ", "#    ", "#### ", "#   #", "#   #", " ### "],
    "7": ["#####", "    #", "   # ", "  #  ", " #   ", " #   ", " #   "],
    "8": [" ### ", "#   #", "#   #", " ### ", "#   #", "#   #", " ### "],
    "9": [" ### ", "#   #", "#   #", " ####", "    #", "   # ", " ##  "],
    "_": ["     ", "     ", "     ", "     ", "     ", "     ", "#####"],
    ".": ["     ", "     ", "     ", "     ", "     ", " ##  ", " ##  "],
    ",": ["     ", "     ", "     ", "     ", " ##  ", "  #  ", " #   "],
    ":": ["     ", " ##  ", " ##  ", "     ", " ##  ", " ##  ", "     "],
    "(": ["   # ", "  #  ", " #   ", " #   ", " #   ", "  #  ", "   # "],
    ")": [" #   ", "  #  ", "   # ", "   # ", "   # ", "  #  ", " #   "],
    " ": ["     "] * 7,
}

WHITE = 0xFFFFFFFF
BLACK = 0xFF000000
YELLOW = 0xFFFFFF00
SCALE = 2
ADVANCE = 6 * SCALE
HEIGHT = 7 * SCALE


def read_def(path):
    """Die box, database units per micron, SRAM boxes and spare origins."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if components is None:
        sys.exit("picture_marks: no COMPONENTS section in " + path)
    macros = []
    clusters = {}
    spares = {}
    for match in re.finditer(
            r"^\s*- (\S+) (\S+)(?:.*?)\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)",
            components.group(1), re.M):
        name, master, x, y, orient = match.groups()
        x, y = int(x), int(y)
        spare = re.match(r"spare_(\d{3})_", name)
        if spare:
            clusters.setdefault(spare.group(1), []).append((x, y))
            spares[name] = (x, y)
        elif master.startswith("RM_"):
            macros.append((name.replace("\\", ""), master, x, y, orient))
    return units, die, macros, clusters, spares


def macro_sizes(lef_text):
    """Width and height in microns of each macro named in LEF text."""
    sizes = {}
    for match in re.finditer(r"MACRO (\S+)(.*?)END \1", lef_text, re.S):
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
        if size:
            sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


class Picture:
    def __init__(self, path, units, die, resolution):
        self.buffer = lay.PixelBuffer.read_png(path)
        self.units = units
        self.die = die
        self.resolution = resolution
        width_px = (die[2] - die[0]) / units / resolution
        height_px = (die[3] - die[1]) / units / resolution
        self.left = (self.buffer.width() - width_px) / 2.0
        self.top = (self.buffer.height() - height_px) / 2.0
        self.height_px = height_px

    def to_pixel(self, x, y):
        px = self.left + (x - self.die[0]) / self.units / self.resolution
        py = self.top + self.height_px - (y - self.die[1]) / self.units / self.resolution
        return int(round(px)), int(round(py))

    def set(self, x, y, colour):
        if 0 <= x < self.buffer.width() and 0 <= y < self.buffer.height():
            self.buffer.set_pixel(x, y, colour)

    def fill(self, x0, y0, x1, y1, colour):
        for y in range(y0, y1 + 1):
            for x in range(x0, x1 + 1):
                self.set(x, y, colour)

    def square(self, cx, cy, half, colour):
        for d in range(-half, half + 1):
            for t in (0, 1):
                self.set(cx + d, cy - half + t, colour)
                self.set(cx + d, cy + half - t, colour)
                self.set(cx - half + t, cy + d, colour)
                self.set(cx + half - t, cy + d, colour)

    def text(self, x, y, string, colour=WHITE, background=BLACK):
        """Text with its top-left corner at x, y on a plain background."""
        self.fill(x - 2, y - 2, x + ADVANCE * len(string) + 1, y + HEIGHT + 1, background)
        for index, char in enumerate(string):
            glyph = GLYPHS.get(char)
            if glyph is None:
                sys.exit("picture_marks: no glyph for %r" % char)
            for row, bits in enumerate(glyph):
                for column, bit in enumerate(bits):
                    if bit == "#":
                        self.fill(x + index * ADVANCE + column * SCALE, y + row * SCALE,
                                  x + index * ADVANCE + column * SCALE + SCALE - 1,
                                  y + row * SCALE + SCALE - 1, colour)

    def write(self, path):
        self.buffer.write_png(path)


def main():
    if len(sys.argv) not in (6, 7):
        sys.exit(__doc__)
    def_path, png_in, png_out, resolution, lefs = sys.argv[1:6]
    units, die, macros, clusters, spares = read_def(def_path)
    used = []
    if len(sys.argv) == 7:
        used = [line.strip() for line in open(sys.argv[6]) if line.strip()]
        missing = [name for name in used if name not in spares]
        if missing or not used:
            sys.exit("picture_marks: used spares not in %s: %s" % (def_path, " ".join(missing) or "none listed"))
    used_clusters = {re.match(r"spare_(\d{3})_", name).group(1) for name in used}
    sizes = {}
    for lef in lefs.split():
        sizes.update(macro_sizes(open(lef).read()))
    if len(macros) != 8:
        sys.exit("picture_marks: %d SRAMs in %s, not 8" % (len(macros), def_path))
    if not clusters:
        sys.exit("picture_marks: no spare clusters in " + def_path)
    picture = Picture(png_in, units, die, float(resolution))
    for name, master, x, y, orient in macros:
        if master not in sizes:
            sys.exit("picture_marks: no size for " + master)
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        # The corner of the macro's box that lies top-left in the picture,
        # whatever its orientation: the box is the same when it is flipped.
        left, top = picture.to_pixel(x, y + round(height * units))
        if name.endswith(".u_macro"):
            name = name[: -len(".u_macro")]
        picture.text(left + 6, top + 6, name)
    for number, origins in sorted(clusters.items()):
        xs = [x for x, _ in origins]
        ys = [y for _, y in origins]
        cx, cy = picture.to_pixel((min(xs) + max(xs)) // 2, (min(ys) + max(ys)) // 2)
        picture.square(cx, cy, 4, YELLOW if number in used_clusters else WHITE)
    for name in used:
        x, y = picture.to_pixel(*spares[name])
        picture.fill(x - 1, y - 1, x + 1, y + 1, YELLOW)
    legend = "white squares: %d spare clusters" % len(clusters)
    if used:
        legend += ", yellow: %d spares used in %d clusters" % (len(used), len(used_clusters))
    picture.text(int(picture.left), picture.buffer.height() - HEIGHT - 12, legend)
    picture.write(png_out)
    print("picture_marks: %d SRAMs named, %d spare clusters marked, %d used spares, wrote %s"
          % (len(macros), len(clusters), len(used), png_out))


if __name__ == "__main__":
    main()
