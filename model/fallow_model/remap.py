"""RE availability around LTE CRS and reserved resources"""

from .nr import SYMBOLS


def crs_symbols(ports, mbsfn):
    if ports == 0:
        return ()
    if mbsfn:
        return (0,) if ports in (1, 2) else (0, 1)
    return (0, 4, 7, 11) if ports in (1, 2) else (0, 1, 4, 7, 8, 11)


def lte_subcarrier(n, crs):
    """Map NR subcarrier n to its LTE subcarrier, or None outside the LTE carrier."""
    if n == crs.lte_dc:
        return None
    base = crs.lte_dc - 6 * crs.lte_rbs
    k = n - base if n < crs.lte_dc else n - base - 1
    if 0 <= k < 12 * crs.lte_rbs:
        return k
    return None


def is_crs(n, symbol, crs, mbsfn):
    if symbol not in crs_symbols(crs.ports, mbsfn):
        return False
    k = lte_subcarrier(n, crs)
    if k is None:
        return False

    # Port 0 alone moves its offset by three in the second CRS symbol of each
    # LTE slot. With port 1 present the two offsets merge into one of three.
    if crs.ports == 1:
        offset = crs.vshift if symbol in (0, 7) else (crs.vshift + 3) % 6
        return k % 6 == offset
    return k % 3 == crs.vshift % 3


def is_dmrs(sc, symbol, desc):
    return symbol in desc.dmrs and (desc.cdm2 or sc % 2 == 0)


def is_reserved(prb, sc, symbol, desc, patterns):
    """True when a pattern that the descriptor selects covers the RE.

    Without tables (None) nothing is reserved, as after a board reset.
    """
    if patterns is None or not desc.reserve & 0xFFF:
        return False
    return patterns.reserved(desc.reserve, prb, sc, symbol)


def allowed(prb, sc, symbol, desc, crs, patterns=None):
    if desc.c == 0 or not desc.s <= symbol < desc.s + desc.l:
        return False
    if prb not in desc.prb:
        return False
    if is_dmrs(sc, symbol, desc):
        return False
    if is_crs(12 * prb + sc, symbol, crs, desc.mbsfn):
        return False
    return not is_reserved(prb, sc, symbol, desc, patterns)


def symbol_mask(symbol, desc, crs, patterns=None):
    """Allowed flags of the RE positions of one symbol, in position order."""
    mask = []
    for prb in sorted(desc.prb):
        for sc in range(12):
            mask.append(allowed(prb, sc, symbol, desc, crs, patterns))
    return mask


def slot_masks(desc, crs, patterns=None):
    return [symbol_mask(symbol, desc, crs, patterns) for symbol in range(SYMBOLS)]


def re_counts(desc, crs, patterns=None):
    return [sum(mask) for mask in slot_masks(desc, crs, patterns)]
