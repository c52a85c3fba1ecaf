"""Bit-exact model of one partition group, following the arithmetic specification."""

from tables import TY, TC, TL, rshr, sat, clz32, isqrt

ROWS = 24
CHANNEL_ROWS = 16
MAX_LAYERS = 8


class GroupResult:
    def __init__(self, rate, layers, slot, gid, padded, norms, saturations, floor):
        self.rate = rate
        self.layers = layers
        self.slot = slot
        self.gid = gid
        self.padded = padded
        self.norms = norms
        self.saturations = saturations
        self.floor = floor

    def rate_data(self, partition=0):
        """rate_data[51:0] of the partition port."""
        return (self.rate
                | self.layers << 20
                | self.slot << 24
                | self.gid << 32
                | int(self.padded) << 48
                | partition << 49)

    def __repr__(self):
        return ("GroupResult(rate=%d, K=%d, slot=%d, gid=%d, padded=%d, norms=%s, sat=%d, floor=%d)"
                % (self.rate, self.layers, self.slot, self.gid, self.padded, self.norms,
                   self.saturations, self.floor))


# Loader scaling

def scale_component(value, shift):
    scaled = rshr(value, shift)
    clamped = sat(scaled, 14)
    return clamped, int(clamped != scaled)


def load_channel(columns, shift):
    """Scale the 16-bit input columns to stored elements; return (matrix, saturations)."""
    layers = len(columns)
    matrix = [[[0, 0] for row in range(ROWS)] for column in range(layers)]
    saturations = 0
    for column in range(layers):
        for row in range(CHANNEL_ROWS):
            real, imag = columns[column][row]
            stored_real, count_real = scale_component(real, shift)
            stored_imag, count_imag = scale_component(imag, shift)
            matrix[column][row] = [stored_real, stored_imag]
            saturations += count_real + count_imag
    return matrix, saturations


# Regularization value

def regularization(noise, shift):
    """Return (sigma_s, floor applied, saturations)."""
    rounded = (isqrt(noise) + (1 << (shift - 1))) >> shift
    sigma = min(8191, max(1, rounded))
    floor = noise < 4 ** shift
    return sigma, floor, int(rounded > 8191)


def add_regularization_rows(matrix, sigma):
    for column in range(len(matrix)):
        matrix[column][CHANNEL_ROWS + column] = [sigma, 0]


# Reciprocal square root

def rsq(value):
    """Return (Y1, t) with 1/sqrt(value) ~ Y1 * 2^(t - 32)."""
    assert 1 <= value < 1 << 32
    t = clz32(value) // 2
    mantissa = value << (2 * t)
    index = mantissa >> 24
    m = mantissa >> 14
    y1 = rshr(3 * TY[index] * (1 << 17) - m * TC[index], 18)
    return y1, t


# Reflector for step k

def reflector(column, step, rows):
    """Return (N, [u_i for i in step .. rows - 1]) for the pivot column."""
    elements = column[step:rows]
    norm = sum(real * real + imag * imag for real, imag in elements)
    if norm == 0:
        return 0, [(0, 0)] * len(elements)

    pivot_real, pivot_imag = elements[0]
    pivot_power = pivot_real * pivot_real + pivot_imag * pivot_imag

    # Norm reciprocal
    y_norm, t_norm = rsq(norm)

    # Pivot phasor and ratio
    if pivot_power > 0:
        y_pivot, t_pivot = rsq(pivot_power)
        pivot_mantissa = pivot_power << (2 * t_pivot)
        pivot_root = rshr((pivot_mantissa >> 14) * y_pivot, 18)
        phase_real = rshr(pivot_real * y_pivot, 16 - t_pivot)
        phase_imag = rshr(pivot_imag * y_pivot, 16 - t_pivot)
        rho = min(1 << 18, rshr(pivot_root * y_norm, 14 + t_pivot - t_norm))
    else:
        phase_real, phase_imag = 65536, 0
        rho = 0

    # Scale factors
    s_value = (1 << 18) + rho
    y_s, t_s = rsq(s_value << 12)
    assert t_s == 0
    q = rshr(s_value * y_s, 17)
    scale = rshr(y_s * y_norm, 17)

    # Broadcast elements
    u = [(sat(rshr(phase_real * q, 20), 16), sat(rshr(phase_imag * q, 20), 16))]
    for real, imag in elements[1:]:
        u.append((sat(rshr(real * scale, 18 - t_norm), 16),
                  sat(rshr(imag * scale, 18 - t_norm), 16)))
    return norm, u


# Lane dot and update

def lane_dot(u, column, step, rows):
    dot_real = 0
    dot_imag = 0
    for offset, row in enumerate(range(step, rows)):
        u_real, u_imag = u[offset]
        a_real, a_imag = column[row]
        dot_real += u_real * a_real + u_imag * a_imag
        dot_imag += u_real * a_imag - u_imag * a_real
    return sat(rshr(dot_real, 12), 20), sat(rshr(dot_imag, 12), 20)


def lane_update(u, w, column, step, rows):
    """Update rows step + 1 .. rows - 1 in place; return the sat14 count."""
    w_real, w_imag = w
    saturations = 0
    for offset, row in enumerate(range(step + 1, rows), start=1):
        u_real, u_imag = u[offset]
        product_real = w_real * u_real - w_imag * u_imag
        product_imag = w_real * u_imag + w_imag * u_real
        a_real, a_imag = column[row]
        new_real = a_real - rshr(product_real, 16)
        new_imag = a_imag - rshr(product_imag, 16)
        clamped_real = sat(new_real, 14)
        clamped_imag = sat(new_imag, 14)
        saturations += int(clamped_real != new_real) + int(clamped_imag != new_imag)
        column[row] = [clamped_real, clamped_imag]
    return saturations


def triangularize(matrix):
    """Run the K reflector steps; return (squared diagonals, saturations)."""
    layers = len(matrix)
    rows = CHANNEL_ROWS + layers
    norms = []
    saturations = 0
    for step in range(layers):
        norm, u = reflector(matrix[step], step, rows)
        norms.append(norm)

        # All w of the step are formed before any update
        weights = {column: lane_dot(u, matrix[column], step, rows)
                   for column in range(step + 1, layers)}
        for column in range(step + 1, layers):
            saturations += lane_update(u, weights[column], matrix[column], step, rows)
    return norms, saturations


# Rate

def log2_fixed(value):
    """LOG2(V): 21 bits with 16 fraction bits."""
    assert 0 < value < 1 << 32
    exponent = 31 - clz32(value)
    fraction = (value << (31 - exponent)) & ((1 << 31) - 1)
    index = fraction >> 24
    delta = (fraction >> 14) & 1023
    return (exponent << 16) + TL[index] + rshr((TL[index + 1] - TL[index]) * delta, 10)


def noise_level(noise, shift):
    return log2_fixed(max(noise, 4 ** shift)) - 2 * shift * (1 << 16)


def group_rate(norms, noise, shift):
    level = noise_level(noise, shift)
    total = 0
    for norm in norms:
        if norm > 0:
            total += max(0, log2_fixed(norm) - level)
    return rshr(total, 5)


# Whole group

def evaluate_group(columns, noise, shift, gid=0, slot=0, padded=False):
    """columns: K lists of 16 (I, Q) signed 16-bit pairs; shift: 2 .. 5."""
    layers = len(columns)
    assert 1 <= layers <= MAX_LAYERS and 2 <= shift <= 5
    assert 0 <= noise < 1 << 32

    matrix, load_saturations = load_channel(columns, shift)
    sigma, floor, sigma_saturations = regularization(noise, shift)
    add_regularization_rows(matrix, sigma)
    norms, lane_saturations = triangularize(matrix)
    rate = group_rate(norms, noise, shift)
    saturations = load_saturations + sigma_saturations + lane_saturations
    return GroupResult(rate, layers, slot, gid, padded, norms, saturations, floor)
