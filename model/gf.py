POLY = 0x11D
ALPHA = 0x02
ORDER = 255

EXP = [0] * 512
LOG = [0] * 256

_value = 1
for _power in range(ORDER):
    EXP[_power] = _value
    LOG[_value] = _power
    _value <<= 1
    if _value & 0x100:
        _value ^= POLY
for _power in range(ORDER, 512):
    EXP[_power] = EXP[_power - ORDER]
del _value, _power


def add(a, b):
    return a ^ b


def mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def inv(a):
    if a == 0:
        raise ZeroDivisionError("inverse of zero in GF(2^8)")
    return EXP[ORDER - LOG[a]]


def div(a, b):
    if b == 0:
        raise ZeroDivisionError("division by zero in GF(2^8)")
    if a == 0:
        return 0
    return EXP[(LOG[a] - LOG[b]) % ORDER]


def pow_alpha(exponent):
    return EXP[exponent % ORDER]


def power(a, exponent):
    if a == 0:
        return 1 if exponent == 0 else 0
    return EXP[(LOG[a] * exponent) % ORDER]


def mul_slow(a, b):
    """Shift-and-add multiply, kept independent of the tables for cross-checking."""
    product = 0
    while b:
        if b & 1:
            product ^= a
        b >>= 1
        a <<= 1
        if a & 0x100:
            a ^= POLY
    return product


# POLYNOMIALS (lists, index = power of x)

def poly_eval(coefficients, x):
    """Evaluate a polynomial given lowest degree first."""
    result = 0
    for coefficient in reversed(coefficients):
        result = mul(result, x) ^ coefficient
    return result


def poly_mul(a, b):
    product = [0] * (len(a) + len(b) - 1)
    for i, ai in enumerate(a):
        if ai == 0:
            continue
        for j, bj in enumerate(b):
            product[i + j] ^= mul(ai, bj)
    return product


def poly_scale(a, factor):
    return [mul(c, factor) for c in a]


def poly_add(a, b):
    length = max(len(a), len(b))
    return [(a[i] if i < len(a) else 0) ^ (b[i] if i < len(b) else 0) for i in range(length)]


def poly_trim(a):
    a = list(a)
    while len(a) > 1 and a[-1] == 0:
        a.pop()
    return a


def poly_degree(a):
    a = poly_trim(a)
    if len(a) == 1 and a[0] == 0:
        return -1
    return len(a) - 1


def poly_derivative(a):
    """Formal derivative in characteristic 2: odd-power terms survive."""
    return [a[i] if i % 2 == 1 else 0 for i in range(1, len(a))] or [0]
