"""Rewrites an 8-bit RGB or RGBA PNG in place with a palette of at most 256 colours."""

# the layout pictures have few colours but many edges, so an indexed image is a
# fraction of the size of the renderer's RGBA one

import struct
import sys
import zlib


def chunks(data):
    offset = 8
    while offset < len(data):
        length, kind = struct.unpack(">I4s", data[offset:offset + 8])
        yield kind, data[offset + 8:offset + 8 + length]
        offset += 12 + length


def unfilter(raw, width, height, channels):
    stride = width * channels
    rows = []
    previous = bytearray(stride)
    position = 0
    for _ in range(height):
        kind = raw[position]
        line = bytearray(raw[position + 1:position + 1 + stride])
        position += 1 + stride
        for index in range(stride):
            left = line[index - channels] if index >= channels else 0
            up = previous[index]
            corner = previous[index - channels] if index >= channels else 0
            if kind == 1:
                line[index] = (line[index] + left) & 0xFF
            elif kind == 2:
                line[index] = (line[index] + up) & 0xFF
            elif kind == 3:
                line[index] = (line[index] + ((left + up) >> 1)) & 0xFF
            elif kind == 4:
                estimate = left + up - corner
                distances = (abs(estimate - left), abs(estimate - up), abs(estimate - corner))
                best = (left, up, corner)[distances.index(min(distances))]
                line[index] = (line[index] + best) & 0xFF
        rows.append(bytes(line))
        previous = line
    return rows


def chunk(kind, body):
    return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)


def main(path, note=None):
    with open(path, "rb") as handle:
        data = handle.read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        sys.exit(f"{path}: not a PNG")
    header = None
    compressed = b""
    for kind, body in chunks(data):
        if kind == b"IHDR":
            header = struct.unpack(">IIBBBBB", body)
        elif kind == b"IDAT":
            compressed += body
    width, height, depth, colour, _, _, interlace = header
    if depth != 8 or colour not in (2, 6) or interlace:
        sys.exit(f"{path}: only 8-bit RGB or RGBA without interlace is handled")
    channels = 4 if colour == 6 else 3
    rows = unfilter(zlib.decompress(compressed), width, height, channels)

    for drop in range(0, 7):
        mask = (0xFF << drop) & 0xFF
        palette = {}
        indexed = []
        for row in rows:
            line = bytearray()
            for x in range(width):
                pixel = bytes(value & mask for value in row[x * channels:x * channels + 3])
                line.append(palette.setdefault(pixel, len(palette)) & 0xFF)
            indexed.append(bytes(line))
            if len(palette) > 256:
                break
        if len(palette) <= 256:
            break
    else:
        sys.exit(f"{path}: too many colours")

    body = b"".join(b"\0" + line for line in indexed)
    colours = b"".join(sorted(palette, key=palette.get))
    out = (b"\x89PNG\r\n\x1a\n"
           + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0))
           + chunk(b"PLTE", colours)
           + (chunk(b"tEXt", b"Comment\0" + note.encode("latin-1")) if note else b"")
           + chunk(b"IDAT", zlib.compress(body, 9))
           + chunk(b"IEND", b""))
    with open(path, "wb") as handle:
        handle.write(out)
    print(f"{path}: {width} x {height}, {len(palette)} colours, {len(out)} bytes")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2] if len(sys.argv) > 2 else None)
