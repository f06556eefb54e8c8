#!/usr/bin/env python3
"""Rewrite a layout picture as a PNG of 216 fixed colours, to keep it small in the repository."""

import argparse
import struct
import sys
import zlib

import numpy

LEVELS = 6


def chunks(data):
    position = 8
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        yield kind, data[position + 8:position + 8 + length]
        position += 12 + length


def unfilter(raw, height, stride, depth):
    rows = numpy.zeros((height, stride), dtype=numpy.uint8)
    previous = numpy.zeros(stride, dtype=numpy.int32)
    position = 0
    for row in range(height):
        kind = raw[position]
        line = numpy.frombuffer(raw[position + 1:position + 1 + stride], dtype=numpy.uint8).astype(numpy.int32)
        position += 1 + stride
        if kind == 0:
            current = line
        elif kind == 2:
            current = (line + previous) & 255
        else:
            current = numpy.zeros(stride, dtype=numpy.int32)
            for index in range(stride):
                left = current[index - depth] if index >= depth else 0
                up = previous[index]
                corner = previous[index - depth] if index >= depth else 0
                if kind == 1:
                    predictor = left
                elif kind == 3:
                    predictor = (left + up) // 2
                else:
                    estimate = left + up - corner
                    distances = (abs(estimate - left), abs(estimate - up), abs(estimate - corner))
                    predictor = (left, up, corner)[distances.index(min(distances))]
                current[index] = (line[index] + predictor) & 255
        rows[row] = current
        previous = current
    return rows


def read_png(path):
    with open(path, "rb") as handle:
        data = handle.read()
    header = None
    compressed = b""
    for kind, body in chunks(data):
        if kind == b"IHDR":
            header = struct.unpack(">IIBBBBB", body)
        elif kind == b"IDAT":
            compressed += body
    width, height, bits, colour, _, _, interlace = header
    if bits != 8 or colour not in (2, 6) or interlace:
        raise SystemExit("%s: only 8-bit RGB or RGBA pictures without interlace are read" % path)
    depth = 3 if colour == 2 else 4
    rows = unfilter(zlib.decompress(compressed), height, width * depth, depth)
    return rows.reshape(height, width, depth)[:, :, :3]


def write_png(path, indexes, palette, note):
    height, width = indexes.shape
    raw = b"".join(b"\0" + indexes[row].astype(numpy.uint8).tobytes() for row in range(height))

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        handle.write(chunk(b"PLTE", palette.astype(numpy.uint8).tobytes()))
        handle.write(chunk(b"tEXt", b"Comment\0" + note.encode("latin-1")))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--note", default="", help="text kept in the picture's comment")
    arguments = parser.parse_args()
    pixels = read_png(arguments.source)
    # Each channel is rounded to one of six levels (0, 51, .. 255), so small
    # features such as pins keep their own colour.
    levels = (pixels.astype(numpy.int32) * (LEVELS - 1) + 127) // 255
    indexes = (levels[:, :, 0] * LEVELS + levels[:, :, 1]) * LEVELS + levels[:, :, 2]
    steps = numpy.arange(LEVELS) * 255 // (LEVELS - 1)
    palette = numpy.array([(red, green, blue) for red in steps for green in steps for blue in steps])
    write_png(arguments.target, indexes, palette, arguments.note)
    return 0


if __name__ == "__main__":
    sys.exit(main())
