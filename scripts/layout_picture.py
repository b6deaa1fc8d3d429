#!/usr/bin/env python3
"""Picture of a GDS, for the run records and the README."""

import argparse

import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("png")
    parser.add_argument("--layers", help="KLayout layer properties (.lyp)")
    parser.add_argument("--size", type=int, default=640, help="pixels across")
    args = parser.parse_args()

    view = lay.LayoutView()
    view.load_layout(args.gds, True)
    if args.layers:
        view.load_layer_props(args.layers)
    view.max_hier()
    view.zoom_fit()
    view.save_image(args.png, args.size, args.size)


if __name__ == "__main__":
    main()
