"""8b/10b line code, IEEE 802.3 clause 36"""

# 5b/6b codes as abcdei for RD-, indexed by EDCBA
SIX = ["100111", "011101", "101101", "110001", "110101", "101001", "011001", "111000",
       "111001", "100101", "010101", "110100", "001101", "101100", "011100", "010111",
       "011011", "100011", "010011", "110010", "001011", "101010", "011010", "111010",
       "110011", "100110", "010110", "110110", "001110", "101110", "011110", "101011"]

# 3b/4b codes as fghj for RD-, indexed by HGF, with the alternate A7 last
FOUR = ["1011", "1001", "0101", "1100", "1101", "1010", "0110", "1110"]
FOUR_A7 = "0111"

# Control characters as abcdei fghj for RD-, the RD+ form is the complement
CONTROL = {
    "K28.0": "0011110100", "K28.1": "0011111001", "K28.2": "0011110101",
    "K28.3": "0011110011", "K28.4": "0011110010", "K28.5": "0011111010",
    "K28.6": "0011110110", "K28.7": "0011111000", "K23.7": "1110101000",
    "K27.7": "1101101000", "K29.7": "1011101000", "K30.7": "0111101000",
}
K_VALUE = {name: int(name[1:3]) | int(name[4]) << 5 for name in CONTROL}


def _disparity(bits):
    return 2 * bits.count("1") - len(bits)


def _complement(bits):
    return bits.translate(str.maketrans("01", "10"))


def _code_word(bits):
    """Turn an a-first bit string into cw[9:0] with cw[0] = a."""
    return sum(1 << i for i, b in enumerate(bits) if b == "1")


def encode(byte, rd=-1, control=False):
    """Return (cw, new running disparity) for one character."""
    if control:
        name = next(n for n, v in K_VALUE.items() if v == byte)
        bits = CONTROL[name] if rd < 0 else _complement(CONTROL[name])
        return _code_word(bits), rd if _disparity(bits) == 0 else -rd

    x, y = byte & 0x1F, byte >> 5

    # Take the 6b block and flip it when RD+ and unbalanced
    six = SIX[x]
    if rd > 0 and (_disparity(six) != 0 or six == "111000"):
        six = _complement(six)
    if _disparity(six) != 0:
        rd = -rd

    # Pick the 4b block, using A7 where P7 would make a run of five
    if y == 7 and ((rd < 0 and x in (17, 18, 20)) or (rd > 0 and x in (11, 13, 14))):
        four = FOUR_A7
    else:
        four = FOUR[y]
    if rd > 0 and (_disparity(four) != 0 or four == "1100"):
        four = _complement(four)
    if _disparity(four) != 0:
        rd = -rd
    return _code_word(six + four), rd


def _build_decoder():
    table = {}
    for rd in (-1, 1):
        for byte in range(256):
            table[encode(byte, rd)[0]] = (byte, False)
        for value in K_VALUE.values():
            table[encode(value, rd, True)[0]] = (value, True)
    return table


DECODE = _build_decoder()


def decode(cw):
    """Return (byte, is_control) for a code word, or None for an invalid one."""
    return DECODE.get(cw)


def encode_stream(items, rd=-1):
    """Encode (byte, control) pairs into code words, carrying the running disparity."""
    words = []
    for byte, control in items:
        cw, rd = encode(byte, rd, control)
        words.append(cw)
    return words, rd
