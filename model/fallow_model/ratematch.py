"""LDPC rate matching, 38.212 section 5.4.2"""

K0_FRACTION = {1: (0, 17, 33, 56), 2: (0, 13, 25, 43)}


def k0(bg, rv, ncb, zc):
    n = (66 if bg == 1 else 50) * zc
    return (K0_FRACTION[bg][rv] * ncb // n) * zc


def k0_compacted(k0_value, filler_start, fillers):
    if k0_value <= filler_start:
        return k0_value
    if k0_value < filler_start + fillers:
        return filler_start
    return k0_value - fillers


def e_split(q, c, layers, qm):
    """Return E for every codeblock of a slot with Q data REs."""
    if c == 0:
        return []
    low, high = q // c, -(-q // c)
    first_high = c - q % c
    return [layers * qm * (low if r < first_high else high) for r in range(c)]


def compact(d, filler_start, fillers):
    return d[:filler_start] + d[filler_start + fillers:]


def select(dp, k0p, e):
    """Read E bits of the compacted buffer from k0', wrapping as often as needed."""
    ncbp = len(dp)
    start = k0p % ncbp
    laps = (start + e) // ncbp + 1
    return (dp * laps)[start:start + e]


def interleave(e, qm):
    rows = len(e) // qm
    f = bytearray(len(e))
    for i in range(qm):
        f[i::qm] = e[i * rows:(i + 1) * rows]
    return bytes(f)


def rate_match(d, desc, e):
    """Rate-match one codeblock's circular buffer d (bytes of 0/1) to E bits."""
    dp = compact(d, desc.filler_start, desc.fillers)
    start = k0_compacted(k0(desc.bg, desc.rv, desc.ncb, desc.zc), desc.filler_start, desc.fillers)
    return interleave(select(dp, start, e), desc.qm)


def select_reference(d, k0_value, e, filler):
    """Bit selection exactly as the loop of 38.212 section 5.4.2.1, with NULL fillers."""
    out, j, ncb = bytearray(), 0, len(d)
    while len(out) < e:
        position = (k0_value + j) % ncb
        if not filler(position):
            out.append(d[position])
        j += 1
    return bytes(out)
