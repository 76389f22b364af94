"""Input and output link frame formats"""

import zlib

TYPE_DESCRIPTOR = 1
TYPE_CODEBLOCK = 2


def crc32(data):
    return zlib.crc32(bytes(data)) & 0xFFFFFFFF


def bits_to_int(bits):
    """Pack a sequence of 0/1 values, element 0 as the least significant bit."""
    if not bits:
        return 0
    return int(bytes(bits)[::-1].translate(bytes.maketrans(b"\x00\x01", b"01")), 2)


def int_to_bits(value, count):
    if count == 0:
        return b""
    text = format(value & ((1 << count) - 1), "0%db" % count)[::-1]
    return text.encode().translate(bytes.maketrans(b"01", b"\x00\x01"))


def prb_bitmap(prbs):
    value = 0
    for p in prbs:
        value |= 1 << p
    return value


# Input link

def descriptor_payload(desc, raw=None):
    """Pack the 32 descriptor bytes. raw overrides encoded fields to build bad descriptors."""
    fields = dict(prb=prb_bitmap(desc.prb), s=desc.s, l=desc.l,
                  dmrs=prb_bitmap(desc.dmrs), flags=int(desc.cdm2) | int(desc.mbsfn) << 1,
                  qm=desc.qm, layers=desc.layers, bg=desc.bg, zc=desc.zc, kp=desc.kp,
                  ncb=desc.ncb, rv=desc.rv, c=desc.c, reserve=desc.reserve)
    fields.update(raw or {})
    payload = bytearray(fields["prb"].to_bytes(14, "little"))
    payload += bytes([fields["s"], fields["l"]])
    payload += fields["dmrs"].to_bytes(2, "little")
    payload += bytes([fields["flags"], fields["qm"], fields["layers"], fields["bg"]])
    payload += fields["zc"].to_bytes(2, "little")
    payload += fields["kp"].to_bytes(2, "little")
    payload += fields["ncb"].to_bytes(2, "little")
    payload += bytes([fields["rv"], fields["c"]])
    payload += fields["reserve"].to_bytes(2, "little")
    return bytes(payload)


def parse_descriptor_payload(payload):
    prb = int.from_bytes(payload[0:14], "little")
    dmrs = int.from_bytes(payload[16:18], "little")
    return dict(prb=frozenset(p for p in range(112) if prb >> p & 1),
                s=payload[14], l=payload[15],
                dmrs=frozenset(d for d in range(16) if dmrs >> d & 1),
                cdm2=bool(payload[18] & 1), mbsfn=bool(payload[18] & 2),
                qm=payload[19], layers=payload[20], bg=payload[21],
                zc=int.from_bytes(payload[22:24], "little"),
                kp=int.from_bytes(payload[24:26], "little"),
                ncb=int.from_bytes(payload[26:28], "little"),
                rv=payload[28], c=payload[29],
                reserve=int.from_bytes(payload[30:32], "little"))


def header_column(kind, carrier, frame, slot, index, length):
    return bytes([kind, carrier]) + frame.to_bytes(2, "little") \
        + bytes([slot, index]) + length.to_bytes(2, "little")


def input_frame(header, payload, corrupt_crc=False):
    """Return the header, payload and CRC columns of one input frame as 64-bit values."""
    payload = bytes(payload) + bytes(-len(payload) % 8)
    body = bytes(header) + payload
    crc = crc32(body) ^ (1 if corrupt_crc else 0)
    body += crc.to_bytes(4, "little") + bytes(4)
    return [int.from_bytes(body[i:i + 8], "little") for i in range(0, len(body), 8)]


def descriptor_frame(carrier, desc, raw=None, corrupt_crc=False):
    header = header_column(TYPE_DESCRIPTOR, carrier, desc.frame, desc.slot, 0, 4)
    return input_frame(header, descriptor_payload(desc, raw), corrupt_crc)


def codeblock_frame(carrier, desc, index, d, corrupt_crc=False):
    columns = -(-len(d) // 64)
    header = header_column(TYPE_CODEBLOCK, carrier, desc.frame, desc.slot, index, columns)
    payload = bits_to_int(d).to_bytes(columns * 8, "little")
    return input_frame(header, payload, corrupt_crc)


def check_input_frame(columns):
    """Return (header bytes, payload bytes) of a frame whose CRC checks, else None."""
    body = b"".join(c.to_bytes(8, "little") for c in columns)
    data, crc = body[:-8], body[-8:]
    if int.from_bytes(crc[:4], "little") != crc32(data) or any(crc[4:]):
        return None
    return data[:8], data[8:]


# Output link

def symbol_frame(carrier, frame, slot, symbol, status=0, desc=None, mask=None, data=None):
    """Build the words H0 to CRC of one symbol frame.

    A frame with data takes the descriptor, the allowed flags of its RE
    positions and the data field bits. Without them it is a synthesized frame.
    """
    words = [carrier | symbol << 8 | slot << 16]
    if desc is None:
        words += [frame & 0xFFFF, 0, 0, 0, 0, 0]
        body = []
    else:
        width = desc.layers * desc.qm
        npos = len(mask)
        ndw = -(-npos * width // 32)
        bitmap = prb_bitmap(desc.prb)
        words.append(frame & 0xFFFF | desc.qm << 16 | desc.layers << 24)
        words += [(bitmap >> 32 * i) & 0xFFFFFFFF for i in range(4)]
        words.append(npos | ndw << 16)
        body = pack_words(mask, -(-npos // 32)) + pack_words(data, ndw)
    words += body
    words.append(status & 0xFF)
    words.append(crc32(b"".join(w.to_bytes(4, "little") for w in words)))
    return words


def pack_words(bits, count):
    value = bits_to_int(bits)
    return [(value >> 32 * i) & 0xFFFFFFFF for i in range(count)]


def check_symbol_frame(words):
    body = b"".join(w.to_bytes(4, "little") for w in words[:-1])
    return crc32(body) == words[-1]

