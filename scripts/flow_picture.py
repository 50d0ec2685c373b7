"""Draws a placed or routed DEF to a PNG with KLayout."""

import sys

import klayout.db as db
import klayout.lay as lay


def main():
    def_file, image, *lef_files = sys.argv[1:]
    options = db.LoadLayoutOptions()
    options.lefdef_config.lef_files = lef_files
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.produce_special_routing = False
    options.lefdef_config.produce_labels = False
    options.lefdef_config.produce_pins = False
    options.lefdef_config.produce_lef_pins = False

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.load_layout(def_file, options, True)
    view.max_hier()
    view.zoom_fit()
    view.save_image(image, 1200, 800)


if __name__ == "__main__":
    main()
