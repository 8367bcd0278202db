#!/usr/bin/env python3
# Layout picture with a detail inset

import argparse
import struct
import sys
import zlib

FRAME = (255, 255, 255, 255)
SPARE = (255, 48, 48, 255)


def read_png(path):
    data = open(path, "rb").read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        sys.exit(f"inset: {path} is not a PNG file")
    position, chunks, header = 8, [], None
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        body = data[position + 8:position + 8 + length]
        if kind == b"IHDR":
            header = struct.unpack(">IIBBBBB", body)
        elif kind == b"IDAT":
            chunks.append(body)
        position += 12 + length
    width, height, depth, colour, _, _, interlace = header
    if depth != 8 or colour not in (2, 6) or interlace:
        sys.exit(f"inset: {path} is not 8-bit RGB or RGBA without interlace")
    channels = 4 if colour == 6 else 3
    raw = zlib.decompress(b"".join(chunks))
    stride = width * channels
    rows, previous = [], bytearray(stride)
    for row in range(height):
        start = row * (stride + 1)
        kind, line = raw[start], bytearray(raw[start + 1:start + 1 + stride])
        for index in range(stride):
            left = line[index - channels] if index >= channels else 0
            up = previous[index]
            corner = previous[index - channels] if index >= channels else 0
            if kind == 1:
                line[index] = (line[index] + left) & 255
            elif kind == 2:
                line[index] = (line[index] + up) & 255
            elif kind == 3:
                line[index] = (line[index] + (left + up) // 2) & 255
            elif kind == 4:
                guess = left + up - corner
                near = min((abs(guess - left), 0, left), (abs(guess - up), 1, up), (abs(guess - corner), 2, corner))
                line[index] = (line[index] + near[2]) & 255
            elif kind != 0:
                sys.exit(f"inset: {path} has an unknown row filter {kind}")
        rows.append([tuple(line[pixel:pixel + 3]) + (255,) for pixel in range(0, stride, channels)])
        previous = line
    return rows


def write_png(path, rows):
    height, width = len(rows), len(rows[0])
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in rows)

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 6, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


# Draw a rectangle's outline, clipped to the picture
def outline(rows, left, top, right, bottom, width=2, colour=FRAME):
    for y in range(top - width, bottom + width):
        for x in range(left - width, right + width):
            inside = left <= x < right and top <= y < bottom
            if not inside and 0 <= y < len(rows) and 0 <= x < len(rows[0]):
                rows[y][x] = colour


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("overview")
    parser.add_argument("detail")
    parser.add_argument("out")
    parser.add_argument("--resolution", type=float, required=True, help="um a pixel of the overview")
    parser.add_argument("--height", type=float, required=True, help="die height in um")
    parser.add_argument("--area", type=float, nargs=4, required=True, help="detail area x0 y0 x1 y1 in um")
    parser.add_argument("--at", type=int, nargs=2, required=True, help="inset's top left corner in pixels")
    parser.add_argument("--spares", help="spare list whose clusters are framed")
    args = parser.parse_args()

    overview = read_png(args.overview)
    detail = read_png(args.detail)
    at_x, at_y = args.at
    if at_y + len(detail) > len(overview) or at_x + len(detail[0]) > len(overview[0]):
        sys.exit("inset: the detail does not fit in the overview at that place")

    # Frame each spare cluster 4 um beyond its cells' centres
    if args.spares:
        clusters = {}
        for line in open(args.spares):
            if line.startswith("#") or line.startswith("instance\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"inset: can't read the spare line {line!r}")
            x, y = float(fields[3]), float(fields[4])
            box = clusters.setdefault(fields[5], [x, y, x, y])
            clusters[fields[5]] = [min(box[0], x), min(box[1], y), max(box[2], x), max(box[3], y)]
        if not clusters:
            sys.exit(f"inset: no spare cluster in {args.spares}")
        for sx0, sy0, sx1, sy1 in clusters.values():
            outline(overview, round((sx0 - 4) / args.resolution), round((args.height - sy1 - 4) / args.resolution),
                    round((sx1 + 4) / args.resolution), round((args.height - sy0 + 4) / args.resolution), colour=SPARE)
        print(f"inset: {len(clusters)} spare clusters framed")

    # Mark the detail's area, then paste the detail in its frame
    x0, y0, x1, y1 = args.area
    left, right = round(x0 / args.resolution), round(x1 / args.resolution)
    top, bottom = round((args.height - y1) / args.resolution), round((args.height - y0) / args.resolution)
    outline(overview, left, top, right, bottom)
    for row, line in enumerate(detail):
        overview[at_y + row][at_x:at_x + len(line)] = line
    outline(overview, at_x, at_y, at_x + len(detail[0]), at_y + len(detail))
    write_png(args.out, overview)
    print(f"inset: {args.out}, {len(overview[0])} x {len(overview)} pixels, detail of {x0:g},{y0:g} to {x1:g},{y1:g} um")


if __name__ == "__main__":
    main()
