#!/usr/bin/env python3
"""Copy a GDS file without the dates that the stream format stamps on every cell."""

import argparse

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.source)
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(arguments.target, options)


if __name__ == "__main__":
    main()
