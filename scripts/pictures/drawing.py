# ============================================================================
# drawing.py  Layout canvas with legend for the pictures
# ============================================================================

import klayout.db as db
import klayout.lay as lay

BACKGROUND = "#000000"
TEXT = "#e6e6e6"
OUTLINE = "#c8c8c8"

ALIGN = {
    "left": db.HAlign.HAlignLeft,
    "centre": db.HAlign.HAlignCenter,
    "right": db.HAlign.HAlignRight,
}


class Canvas:
    """Boxes and text in microns, drawn by KLayout without a window."""

    def __init__(self):
        self.view = lay.LayoutView()
        settings = {
            "background-color": BACKGROUND,
            "grid-visible": "false",
            "grid-show-ruler": "false",
            "text-font": "2",
            "apply-text-trans": "true",
        }
        for name, value in settings.items():
            self.view.set_config(name, value)
        index = self.view.create_layout(False)
        self.layout = self.view.cellview(index).layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("PICTURE")
        self.view.select_cell(self.top.cell_index(), index)
        self.styles = []
        self.text_layer = self.layer(TEXT, fill=False, width=2)
        self.cover_layer = self.layer(BACKGROUND)

    def layer(self, colour, fill=True, width=1):
        """A new layer, solid or hollow, drawn above the earlier ones."""
        index = self.layout.layer(len(self.styles) + 1, 0)
        self.styles.append((index, colour, fill, width))
        return index

    def box(self, layer, left, bottom, right, top):
        self.top.shapes(layer).insert(db.DBox(left, bottom, right, top))

    def text(self, string, x, y, size, anchor="left", rotate=False):
        turn = db.DTrans.R90 if rotate else db.DTrans.R0
        label = db.DText(string, db.DTrans(turn, db.DVector(x, y)))
        label.size = size
        label.halign = ALIGN[anchor]
        label.valign = db.VAlign.VAlignCenter
        self.top.shapes(self.text_layer).insert(label)

        # The view marks the origin of a text with a dot. Beside a text that
        # starts or ends there, a patch of background hides it.
        reach = 0.07 * size
        if anchor == "left":
            self.box(self.cover_layer, x - 0.5, y - 0.45, x + reach, y + 0.45)
        elif anchor == "right":
            self.box(self.cover_layer, x - reach, y - 0.45, x + 0.5, y + 0.45)

    def swatch(self, colour, label, x, y, size):
        """A legend entry: a box of the colour and its text."""
        layer = self.layer(colour)
        self.box(layer, x, y - 0.45 * size, x + 1.8 * size, y + 0.45 * size)
        self.text(label, x + 2.5 * size, y, size)

    def save(self, path, window, width):
        """Writes a PNG of the window (left, bottom, right, top), width pixels wide."""
        # Text and its covers go last, so that they are drawn over everything
        last = (self.text_layer, self.cover_layer)
        styles = [style for style in self.styles if style[0] not in last]
        styles += [style for layer in last for style in self.styles if style[0] == layer]
        for index, colour, fill, line_width in styles:
            node = lay.LayerPropertiesNode()
            node.source = f"{self.layout.get_info(index).layer}/0@1"
            node.fill_color = int(colour[1:], 16)
            node.frame_color = int(colour[1:], 16)
            node.dither_pattern = 0 if fill else 1
            node.width = line_width
            self.view.insert_layer(self.view.end_layers(), node)
        self.view.max_hier()
        left, bottom, right, top = window
        height = int(round(width * (top - bottom) / (right - left)))
        self.view.save_image_with_options(path, width, height, 0, 2, 0,
                                          db.DBox(left, bottom, right, top), False)
