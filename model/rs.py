import gf

C1_N, C1_K = 120, 112
C2_N, C2_K = 64, 54


def generator(nsym):
    """g(x) = prod (x - alpha^i), i = 0..nsym-1, highest degree first (monic)."""
    poly = [1]
    for i in range(nsym):
        root = gf.pow_alpha(i)
        poly = gf.poly_mul(poly, [root, 1])  # lowest first: (x + alpha^i)
    return list(reversed(poly))


_GENERATORS = {}


def _generator_cached(nsym):
    if nsym not in _GENERATORS:
        _GENERATORS[nsym] = generator(nsym)
    return _GENERATORS[nsym]


def parity(message, nsym):
    """Remainder of message(x) * x^nsym by g(x); first byte is the highest degree."""
    g = _generator_cached(nsym)
    register = [0] * nsym
    for byte in message:
        feedback = byte ^ register[0]
        register = register[1:] + [0]
        if feedback:
            for i in range(nsym):
                register[i] ^= gf.mul(feedback, g[i + 1])
    return register


def encode(message, n, k):
    if len(message) != k:
        raise ValueError("message length %d, expected %d" % (len(message), k))
    return list(message) + parity(message, n - k)


def syndromes(codeword, nsym):
    return [gf.poly_eval(list(reversed(codeword)), gf.pow_alpha(j)) for j in range(nsym)]


def position_locator(n, index):
    """X for byte index (0 = coefficient of x^(n-1))."""
    return gf.pow_alpha(n - 1 - index)


def erasure_locator(n, erasures):
    locator = [1]
    for index in erasures:
        locator = gf.poly_mul(locator, [1, position_locator(n, index)])
    return locator


def berlekamp_massey(sequence):
    """Shortest LFSR (connection polynomial, lowest degree first) generating the sequence."""
    connection = [1]
    previous = [1]
    length = 0
    shift = 1
    previous_discrepancy = 1
    for r, value in enumerate(sequence):
        discrepancy = value
        for j in range(1, length + 1):
            if j < len(connection):
                discrepancy ^= gf.mul(connection[j], sequence[r - j])
        if discrepancy == 0:
            shift += 1
            continue
        factor = gf.div(discrepancy, previous_discrepancy)
        correction = [0] * shift + gf.poly_scale(previous, factor)
        updated = gf.poly_add(connection, correction)
        if 2 * length <= r:
            previous = connection
            length = r + 1 - length
            previous_discrepancy = discrepancy
            shift = 1
        else:
            shift += 1
        connection = updated
    return gf.poly_trim(connection), length


def chien(locator, n):
    """Byte indices i whose X_i^-1 is a root of the locator."""
    found = []
    for index in range(n):
        x_inverse = gf.inv(position_locator(n, index))
        if gf.poly_eval(locator, x_inverse) == 0:
            found.append(index)
    return found


def forney(syndrome, locator, positions, n, nsym):
    """Error values with first consecutive root alpha^0: e = X * Omega(X^-1) / Lambda'(X^-1)."""
    evaluator = gf.poly_mul(syndrome, locator)[:nsym]
    derivative = gf.poly_derivative(locator)
    values = []
    for index in positions:
        x = position_locator(n, index)
        x_inverse = gf.inv(x)
        denominator = gf.poly_eval(derivative, x_inverse)
        if denominator == 0:
            return None
        values.append(gf.mul(x, gf.div(gf.poly_eval(evaluator, x_inverse), denominator)))
    return values


def decode(received, n, k, erasures=()):
    """Errors-and-erasures decoding.

    Returns (codeword, corrected_count, ok). corrected_count counts symbols
    whose value changed. On failure the received word is returned unchanged.
    """
    nsym = n - k
    received = list(received)
    erasures = sorted(set(erasures))
    syndrome = syndromes(received, nsym)
    if not any(syndrome):
        return received, 0, True
    if len(erasures) > nsym:
        return received, 0, False

    # Forney syndromes remove the erasures, BM finds the error locator
    gamma = erasure_locator(n, erasures)
    modified = gf.poly_mul(syndrome, gamma)[:nsym]
    sigma, errors = berlekamp_massey(modified[len(erasures):])
    if 2 * errors + len(erasures) > nsym:
        return received, 0, False
    locator = gf.poly_trim(gf.poly_mul(sigma, gamma))
    degree = gf.poly_degree(locator)

    positions = chien(locator, n)
    if len(positions) != degree:
        return received, 0, False
    values = forney(syndrome, locator, positions, n, nsym)
    if values is None:
        return received, 0, False

    corrected = list(received)
    changed = 0
    for index, value in zip(positions, values):
        if value:
            corrected[index] ^= value
            changed += 1
    if any(syndromes(corrected, nsym)):
        return received, 0, False
    return corrected, changed, True


def decode_erasures(received, n, k, erasures):
    """Pure erasure decoding as the C2 decoder does it.

    Returns (codeword, ok). ok is False when there are more than n-k erasures
    or when a syndrome left over after the erasures is nonzero (an error
    outside the erased rows, which would otherwise be miscorrected). The
    returned word has only the erased positions changed, also when ok is
    False with at most n-k erasures.
    """
    nsym = n - k
    received = list(received)
    erasures = sorted(set(erasures))
    if len(erasures) > nsym:
        return received, False
    syndrome = syndromes(received, nsym)
    if not erasures:
        return received, not any(syndrome)

    gamma = erasure_locator(n, erasures)
    modified = gf.poly_mul(syndrome, gamma)[:nsym]
    remaining_ok = not any(modified[len(erasures):])
    values = forney(syndrome, gamma, erasures, n, nsym)
    corrected = list(received)
    for index, value in zip(erasures, values):
        corrected[index] ^= value
    return corrected, remaining_ok
