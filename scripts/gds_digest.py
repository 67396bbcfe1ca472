# ================================================================
#  gds_digest.py  GDS checksum without its date records
# ================================================================

# Run as: python3 scripts/gds_digest.py GDS [GDS ...]

import hashlib
import struct
import sys

# BGNLIB and BGNSTR carry the write and access dates of the library and of
# each structure, so two writes of one layout differ there alone. Their
# dates are zeroed before hashing.
DATED_RECORDS = (0x0102, 0x0502)


def digest(path):
    data = open(path, 'rb').read()
    checksum = hashlib.sha256()
    offset = 0
    dated = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise SystemExit(f'{path}: record header cut off at byte {offset}')
        length, record_type = struct.unpack('>HH', data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            raise SystemExit(f'{path}: bad record length {length} at byte {offset}')
        record = data[offset:offset + length]
        if record_type in DATED_RECORDS:
            record = record[:4] + bytes(length - 4)
            dated += 1
        checksum.update(record)
        offset += length
    if dated == 0:
        raise SystemExit(f'{path}: no BGNLIB or BGNSTR record')
    return checksum.hexdigest(), dated


for path in sys.argv[1:]:
    value, dated = digest(path)
    print(f'{value[:16]}  {dated} dated records  {path}')
