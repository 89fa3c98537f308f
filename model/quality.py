# Floating-point filter and PSNR

import math

from model import sibia_nr_model as fixed

# Orthonormal DCT-II scaled by 4, the units of the fixed-point coefficients
DCT_BASIS = tuple(
    tuple((math.sqrt(1 / 8) if k == 0 else math.sqrt(2 / 8))
          * math.cos((2 * n + 1) * k * math.pi / 16) for n in range(8))
    for k in range(8)
)

# Orthonormal Haar divided by 2 sqrt 2, with its exact inverse
HAAR_SCALE = {32: 1 / 8, 45: 1 / (4 * math.sqrt(2)), 64: 1 / 4}
HAAR_FORWARD = tuple(
    tuple(math.copysign(HAAR_SCALE[abs(value)], value) if value else 0.0 for value in row)
    for row in fixed.HAAR_FORWARD
)
HAAR_INVERSE = tuple(
    tuple(8 * HAAR_FORWARD[m][j] for m in range(8)) for j in range(8)
)


def _transform(block, left, right):
    middle = [[sum(left[i][k] * block[k][j] for k in range(8)) for j in range(8)]
              for i in range(8)]
    return [[sum(middle[i][k] * right[k][j] for k in range(8)) for j in range(8)]
            for i in range(8)]


DCT_TRANSPOSED = tuple(zip(*DCT_BASIS))


def forward_dct(patch):
    block = _transform(patch, DCT_BASIS, DCT_TRANSPOSED)
    return [[4 * value for value in row] for row in block]


def inverse_dct(coefficients):
    block = _transform(coefficients, DCT_TRANSPOSED, DCT_BASIS)
    return [[value / 4 for value in row] for row in block]


def filter_group(patches, config):
    forward = [forward_dct(patch) for patch in patches]
    level = sum(block[0][0] for block in forward)
    sigma = max(1, config.noise[min(63, max(0, math.floor(level / 4096)))])

    # Shrink across the group at every position
    filtered = [[[0.0] * 8 for _ in range(8)] for _ in range(8)]
    gain_square_sum = 0
    for k in range(8):
        for l in range(8):
            values = [block[k][l] for block in forward]
            spectrum = [sum(b * v for b, v in zip(basis, values)) for basis in HAAR_FORWARD]
            shrunk = []
            for coefficient in spectrum:
                factor = config.gain[min(63, math.floor(8 * abs(coefficient) / sigma))]
                gain_square_sum += factor * factor
                shrunk.append(coefficient * (256 if factor == 255 else factor) / 256)
            for j, basis in enumerate(HAAR_INVERSE):
                filtered[j][k][l] = sum(b * v for b, v in zip(basis, shrunk))

    pixels = [[[min(fixed.PIXEL_MAX, max(0.0, value)) for value in row]
               for row in inverse_dct(block)]
              for block in filtered]
    weight = 1.0 / (sigma * sigma * max(1, gain_square_sum))
    return pixels, weight


def filter_stripe(rows, groups, config):
    """Filter a framed stripe in double precision with the matches of the
    fixed-point run, and give the unrounded output columns."""
    view = fixed.StripeView(rows)
    height = len(rows)
    weight_sum = [[0.0] * fixed.OUTPUT_COLUMNS for _ in range(height)]
    pixel_sum = [[0.0] * fixed.OUTPUT_COLUMNS for _ in range(height)]
    for group in groups:
        origins = [(group.band_row, group.reference_column)] + [
            (group.band_row + dy, group.reference_column + dx) for dy, dx in group.matches]
        patches = [[[float(value) for value in row] for row in view.patch(top, left)]
                   for top, left in origins]
        pixels, weight = filter_group(patches, config)
        for (top, left), block in zip(origins, pixels):
            for r in range(8):
                if not 0 <= top + r < height:
                    continue
                for n in range(8):
                    if 0 <= left + n < fixed.OUTPUT_COLUMNS:
                        weight_sum[top + r][left + n] += weight
                        pixel_sum[top + r][left + n] += weight * block[r][n]
    return [[total / weight for total, weight in zip(sums, weights)]
            for sums, weights in zip(pixel_sum, weight_sum)]


def output_columns(rows):
    start = fixed.COLUMN_OFFSET
    return [row[start:start + fixed.OUTPUT_COLUMNS] for row in rows]


def psnr(reference, test):
    """PSNR in dB for a 10-bit peak over lists of equally shaped images."""
    total = 0.0
    count = 0
    for reference_image, test_image in zip(reference, test):
        for reference_row, test_row in zip(reference_image, test_image):
            for a, b in zip(reference_row, test_row):
                total += (a - b) ** 2
                count += 1
    if total == 0:
        return math.inf
    return 10 * math.log10(fixed.PIXEL_MAX ** 2 / (total / count))
