"""One carrier's slot, from circular buffers to symbol frames"""

from . import frames, ratematch, remap
from .nr import BAD_DESCRIPTOR, EMPTY, SYMBOLS


def slot_data(desc, crs, buffers, patterns=None):
    """Return the allowed flags and data field bits of every symbol of a good slot."""
    masks = remap.slot_masks(desc, crs, patterns)
    q = sum(sum(mask) for mask in masks)
    lengths = ratematch.e_split(q, desc.c, desc.layers, desc.qm)
    f = b"".join(ratematch.rate_match(d, desc, e) for d, e in zip(buffers, lengths))
    assert len(f) == q * desc.layers * desc.qm

    # Scatter layer groups onto the allowed REs in position order
    width = desc.layers * desc.qm
    symbols, pointer = [], 0
    for mask in masks:
        data = bytearray(len(mask) * width)
        for p, allowed in enumerate(mask):
            if allowed:
                data[p * width:(p + 1) * width] = f[pointer:pointer + width]
                pointer += width
        symbols.append((mask, bytes(data)))
    return symbols


def slot_frames(carrier, frame, slot, desc=None, crs=None, buffers=None, bad=False, patterns=None):
    """Return the 14 expected symbol frames of one carrier and slot.

    desc is None for a slot with no descriptor, and bad marks a descriptor
    that rx rejects. patterns is the table bound with the slot.
    """
    if desc is None:
        return [frames.symbol_frame(carrier, frame, slot, k, EMPTY) for k in range(SYMBOLS)]
    if bad or desc.problems():
        return [frames.symbol_frame(carrier, frame, slot, k, EMPTY | BAD_DESCRIPTOR)
                for k in range(SYMBOLS)]
    if desc.c == 0:
        return [frames.symbol_frame(carrier, frame, slot, k) for k in range(SYMBOLS)]
    if sum(remap.re_counts(desc, crs, patterns)) < desc.c:
        return [frames.symbol_frame(carrier, frame, slot, k, EMPTY | BAD_DESCRIPTOR)
                for k in range(SYMBOLS)]

    result = []
    for k, (mask, data) in enumerate(slot_data(desc, crs, buffers, patterns)):
        if desc.s <= k < desc.s + desc.l:
            result.append(frames.symbol_frame(carrier, frame, slot, k, 0, desc, mask, data))
        else:
            result.append(frames.symbol_frame(carrier, frame, slot, k))
    return result
