"""Token, histogram and spill reference for the back-end unit benches."""


def mapped(residual):
    residual &= 0xFFFF
    if residual >= 0x8000:
        residual -= 0x10000
    return 2 * residual if residual >= 0 else -2 * residual - 1


def hybrid(value):
    if value < 16:
        return value, 0, 0
    exponent = value.bit_length() - 1
    token = 16 + 2 * (exponent - 4) + ((value >> (exponent - 1)) & 1)
    nbits = exponent - 1
    return token, nbits, value & ((1 << nbits) - 1)


def context_class(prev):
    p = mapped(prev)
    for limit, value in ((0, 0), (2, 1), (6, 2), (14, 3), (62, 4), (254, 5)):
        if p <= limit:
            return value
    return 6


def record(token, nbits, raw, cluster):
    return raw | (nbits << 14) | (token << 18) | (cluster << 24)


def step_tokens(kind, symbol, prev, length, distance):
    """Return [(cluster, token, nbits, raw)] of one literal (kind 0) or copy (kind 1)."""
    cluster = context_class(prev)
    if kind == 0:
        token, nbits, raw = hybrid(mapped(symbol))
        return [(cluster, token, nbits, raw)]
    token, nbits, raw = hybrid(length - 4)
    first = (cluster, token + 40, nbits, raw)
    token, nbits, raw = hybrid(distance - 1)
    return [first, (7, token, nbits, raw)]
