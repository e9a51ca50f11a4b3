import struct
import zlib

import klayout.db as db
import klayout.lay as lay

SOLID = 0
HOLLOW = 1


class Picture:
    """Boxes, outlines and text on a white page, drawn in database units of 1 nm."""

    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.styles = []
        self.layers = {}
        self.font = db.TextGenerator.default_generator()

    def layer(self, color, pattern=SOLID, width=0, frame=None):
        key = (color, pattern, width, frame)
        if key not in self.layers:
            index = self.layout.layer(len(self.layers) + 1, 0)
            self.layers[key] = index
            self.styles.append((index, color, pattern, width, frame))
        return self.layers[key]

    def box(self, color, x0, y0, x1, y1, pattern=SOLID, width=0, frame=None):
        layer = self.layer(color, pattern, width, frame)
        self.top.shapes(layer).insert(db.Box(int(x0), int(y0), int(x1), int(y1)))

    def text(self, words, x, y, size, color=0x000000):
        """Text of the given letter height in um, its lower left corner at x, y (nm)."""
        region = self.font.text(words.upper(), 0.001, size)
        self.top.shapes(self.layer(color)).insert(region.moved(int(x), int(y)))

    def text_width(self, words, size):
        return self.font.text(words.upper(), 0.001, size).bbox().width()

    def save(self, path, x0, y0, x1, y1, width, note=""):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "false")
        cellview = view.show_layout(self.layout, False)
        view.max_hier()
        view.clear_layers()
        for index, color, pattern, line, frame in self.styles:
            node = lay.LayerPropertiesNode()
            node.source_layer_index = index
            node.source_cellview = cellview
            node.fill_color = color
            node.frame_color = color if frame is None else frame
            node.dither_pattern = pattern
            node.width = line
            view.insert_layer(view.end_layers(), node)
        frame = db.DBox(x0 / 1000, y0 / 1000, x1 / 1000, y1 / 1000)
        height = round(width * (y1 - y0) / (x1 - x0))
        view.save_image_with_options(path, width, height, 0, 1, 0, frame, False)
        if note:
            add_png_comment(path, note)


def add_png_comment(path, note):
    """Put a text chunk that names the generator in front of the PNG's end chunk."""
    with open(path, "rb") as stream:
        data = stream.read()
    body = b"Comment\0" + note.encode("latin-1")
    chunk = struct.pack(">I", len(body)) + b"tEXt" + body
    chunk += struct.pack(">I", zlib.crc32(b"tEXt" + body) & 0xffffffff)
    end = data.rindex(b"IEND") - 4
    with open(path, "wb") as stream:
        stream.write(data[:end] + chunk + data[end:])


def blend(low, high, fraction):
    """Colour between two 0xRRGGBB values."""
    fraction = min(max(fraction, 0.0), 1.0)
    parts = []
    for shift in (16, 8, 0):
        a, b = (low >> shift) & 255, (high >> shift) & 255
        parts.append(round(a + (b - a) * fraction))
    return (parts[0] << 16) | (parts[1] << 8) | parts[2]
