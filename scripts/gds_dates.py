import struct
import sys

# The stream writer stamps the library and every cell with the time of writing, so two builds of one
# layout differ in those bytes alone. Each stamp is set to 1970-01-01 00:00:00, so that equal layouts
# give equal files.
BGNLIB = 0x01
BGNSTR = 0x05
EPOCH = struct.pack(">6h", 70, 1, 1, 0, 0, 0) * 2


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: gds_dates.py FILE.gds")
    path = sys.argv[1]
    data = bytearray(open(path, "rb").read())
    position = 0
    stamped = 0
    while position < len(data):
        if position + 4 > len(data):
            sys.exit(f"{path}: record header cut off at byte {position}")
        length, kind = struct.unpack(">HB", data[position:position + 3])
        if length < 4:
            if length == 0 and all(byte == 0 for byte in data[position:]):
                break
            sys.exit(f"{path}: record of {length} bytes at byte {position}")
        if kind in (BGNLIB, BGNSTR):
            if length != 4 + len(EPOCH):
                sys.exit(f"{path}: date record of {length} bytes at byte {position}")
            data[position + 4:position + length] = EPOCH
            stamped += 1
        position += length
    if stamped == 0:
        sys.exit(f"{path}: no library or cell record found")
    open(path, "wb").write(data)
    print(f"gds dates: {stamped} library and cell stamps set in {path}")


if __name__ == "__main__":
    main()
