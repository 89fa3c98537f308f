# Sibia-NR reference model

import collections
import dataclasses
import pathlib
import sys
from operator import mul

INPUT_COLUMNS = 64
OUTPUT_COLUMNS = 32
COLUMN_OFFSET = 16
BEATS_PER_ROW = 16
OUTPUT_BEATS_PER_ROW = 8
PIXELS_PER_BEAT = 4
PIXEL_MAX = 1023
WEIGHT_SUM_LIMIT = 2047
DROPS_LIMIT = 65535
COEFFICIENT_MIN = -32768
COEFFICIENT_MAX = 32767
KEPT_MATCHES = 7

DCT_MATRIX = (
    (64, 64, 64, 64, 64, 64, 64, 64),
    (89, 75, 50, 18, -18, -50, -75, -89),
    (83, 36, -36, -83, -83, -36, 36, 83),
    (75, -18, -89, -50, 50, 89, 18, -75),
    (64, -64, -64, 64, 64, -64, -64, 64),
    (50, -89, 18, 75, -75, -18, 89, -50),
    (36, -83, 83, -36, -36, 83, -83, 36),
    (18, -50, 75, -89, 89, -75, 50, -18),
)

DCT_TRANSPOSED = tuple(zip(*DCT_MATRIX))

HAAR_FORWARD = (
    (32, 32, 32, 32, 32, 32, 32, 32),
    (32, 32, 32, 32, -32, -32, -32, -32),
    (45, 45, -45, -45, 0, 0, 0, 0),
    (0, 0, 0, 0, 45, 45, -45, -45),
    (64, -64, 0, 0, 0, 0, 0, 0),
    (0, 0, 64, -64, 0, 0, 0, 0),
    (0, 0, 0, 0, 64, -64, 0, 0),
    (0, 0, 0, 0, 0, 0, 64, -64),
)


def _inverse_haar_entry(value):
    if abs(value) == 45:
        return 362 if value > 0 else -362
    return 8 * value


HAAR_INVERSE = tuple(
    tuple(_inverse_haar_entry(HAAR_FORWARD[m][j]) for m in range(8))
    for j in range(8)
)

# Candidate offsets in raster order, dy outer and dx inner
CANDIDATE_OFFSETS = tuple(
    (dy, dx)
    for dy in range(-8, 9, 2)
    for dx in range(-8, 9, 2)
    if (dy, dx) != (0, 0)
)


def rounding_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def saturate16(value):
    return min(COEFFICIENT_MAX, max(COEFFICIENT_MIN, value))


@dataclasses.dataclass
class Config:
    height: int = 64
    weight_shift: int = 32
    noise: list = dataclasses.field(default_factory=lambda: [0] * 64)
    gain: list = dataclasses.field(default_factory=lambda: [0] * 64)

    def check(self):
        if self.height % 4 or not 16 <= self.height <= 4092:
            raise ValueError(f"HEIGHT {self.height} is not a multiple of 4 from 16 to 4092")
        if not 0 <= self.weight_shift <= 63:
            raise ValueError(f"WEIGHT_SHIFT {self.weight_shift} is above 63")
        if len(self.noise) != 64 or len(self.gain) != 64:
            raise ValueError("NOISE and GAIN need 64 entries each")
        if any(not 0 <= value <= 4095 for value in self.noise):
            raise ValueError("NOISE entries are 12 bits")
        if any(not 0 <= value <= 255 for value in self.gain):
            raise ValueError("GAIN entries are 8 bits")


@dataclasses.dataclass
class GroupRecord:
    band_row: int
    reference_column: int
    matches: list
    level: int
    sigma: int
    gain_square_sum: int
    product: int
    exponent: int
    fraction: int
    weight: int


@dataclasses.dataclass
class StripeResult:
    rows: list
    output: list
    groups: list
    drops: int


@dataclasses.dataclass
class ModelResult:
    stripes: list
    beats: list
    status: int
    drops: int
    error_tlast: bool
    error_tuser: bool
    pending_rows: int
    statistics: collections.Counter


# Input framing

def beat_pixels(data):
    return [(data >> (16 * k)) & PIXEL_MAX for k in range(PIXELS_PER_BEAT)]


class InputFramer:
    def __init__(self, height):
        self.height = height
        self.stripes = []
        self.rows = None
        self.row_beats = []
        self.discarding = False
        self.discarded = 0
        self.error_tlast = False
        self.error_tuser = False

    def _end_row(self, row):
        self.rows.append(row)
        self.row_beats = []
        if len(self.rows) == self.height:
            self.stripes.append(self.rows)
            self.rows = None
            self.discarding = False

    def _pad_row(self):
        padding = self.row_beats[-1]
        beats = self.row_beats + [padding] * (BEATS_PER_ROW - len(self.row_beats))
        return [pixel for beat in beats for pixel in beat]

    def _close_early(self):
        self.error_tuser = True
        if self.row_beats:
            self._end_row(self._pad_row())
        while self.rows is not None:
            self._end_row(list(self.rows[-1]))

    def push(self, data, last, user):
        pixels = beat_pixels(data)

        # Start a stripe on TUSER
        if user:
            if self.rows is not None:
                self._close_early()
            self.rows = []
            self.row_beats = []
            self.discarding = False
        elif self.rows is None:
            return

        # Skip the tail of a long row
        if self.discarding:
            self.discarded += 1
            if self.discarded % BEATS_PER_ROW == 0:
                self._end_row(list(self.rows[-1]))
            if last:
                self.discarding = False
            return

        # Collect the row by beat count
        self.row_beats.append(pixels)
        count = len(self.row_beats)
        if last and count < BEATS_PER_ROW:
            self.error_tlast = True
            self._end_row(self._pad_row())
        elif count == BEATS_PER_ROW:
            self._end_row(self._pad_row())
            if not last:
                self.error_tlast = True
                if self.rows is not None:
                    self.discarding = True
                    self.discarded = 0


def frame_stream(beats, height):
    framer = InputFramer(height)
    for data, last, user in beats:
        framer.push(data, last, user)
    return framer


# Block matching

class StripeView:
    def __init__(self, rows):
        self.rows = rows
        self.height = len(rows)
        self.binned = {}

    def pixel(self, row, column):
        row = min(self.height - 1, max(0, row))
        return self.rows[row][column + COLUMN_OFFSET]

    def patch(self, top, left):
        patch = []
        for r in range(8):
            row = self.rows[min(self.height - 1, max(0, top + r))]
            start = left + COLUMN_OFFSET
            patch.append(row[start:start + 8])
        return patch

    def binned_sample(self, row, column):
        key = (row, column)
        value = self.binned.get(key)
        if value is None:
            value = (self.pixel(row, column) + self.pixel(row, column + 1)
                     + self.pixel(row + 1, column) + self.pixel(row + 1, column + 1))
            self.binned[key] = value
        return value

    def binned_patch(self, top, left):
        return [self.binned_sample(top + 2 * i, left + 2 * j)
                for i in range(4) for j in range(4)]


def match_group(view, band_row, reference_column):
    reference = view.binned_patch(band_row, reference_column)
    scored = []
    for index, (dy, dx) in enumerate(CANDIDATE_OFFSETS):
        candidate = view.binned_patch(band_row + dy, reference_column + dx)
        score = sum(abs(a - b) for a, b in zip(reference, candidate))
        scored.append((score, index))
    scored.sort()
    return [CANDIDATE_OFFSETS[index] for _, index in scored[:KEPT_MATCHES]]


# Transforms

def _saturate_counted(value, statistics, name):
    if value > COEFFICIENT_MAX:
        statistics[name] += 1
        return COEFFICIENT_MAX
    if value < COEFFICIENT_MIN:
        statistics[name] += 1
        return COEFFICIENT_MIN
    return value


def forward_dct(patch, statistics):
    rows = [[_saturate_counted(rounding_shift(sum(map(mul, basis, pixels)), 4),
                               statistics, "saturate_row_dct")
             for basis in DCT_MATRIX]
            for pixels in patch]
    columns = list(zip(*rows))
    return [[_saturate_counted(rounding_shift(sum(map(mul, basis, columns[l])), 9),
                               statistics, "saturate_column_dct")
             for l in range(8)]
            for basis in DCT_MATRIX]


def inverse_dct(coefficients, statistics):
    columns = list(zip(*coefficients))
    intermediate = [[_saturate_counted(rounding_shift(sum(map(mul, basis, columns[l])), 7),
                                       statistics, "saturate_inverse_column_dct")
                     for l in range(8)]
                    for basis in DCT_TRANSPOSED]
    pixels = []
    for row in intermediate:
        out_row = []
        for basis in DCT_TRANSPOSED:
            value = rounding_shift(sum(map(mul, basis, row)), 10)
            if value < 0:
                statistics["clamp_pixel_low"] += 1
                value = 0
            elif value > PIXEL_MAX:
                statistics["clamp_pixel_high"] += 1
                value = PIXEL_MAX
            out_row.append(value)
        pixels.append(out_row)
    return pixels


def haar(values, matrix, statistics, name):
    return [_saturate_counted(rounding_shift(sum(map(mul, basis, values)), 8),
                              statistics, name)
            for basis in matrix]


# Shrinkage and weight

def noise_deviation(level, noise):
    return max(1, noise[min(63, level // 4096)])


def shrink(coefficient, reciprocal, gain, statistics):
    ratio = min(63, (abs(coefficient) * reciprocal) // 8192)
    factor = gain[ratio]
    # Take the full-scale gain as exactly one, so that strong terms pass unchanged
    scale = 256 if factor == 255 else factor
    value = _saturate_counted(rounding_shift(coefficient * scale, 8),
                              statistics, "saturate_shrink")
    return value, factor


def round_to_float(numerator, denominator):
    """Round numerator/denominator (both positive) to 6 significant bits,
    nearest even, and give (e, f) for the value (1 + f/32) 2^e."""
    exponent = numerator.bit_length() - denominator.bit_length()
    if (numerator << max(0, -exponent)) < (denominator << max(0, exponent)):
        exponent -= 1
    shift = 5 - exponent
    scaled_numerator = numerator << max(0, shift)
    scaled_denominator = denominator << max(0, -shift)
    mantissa, remainder = divmod(scaled_numerator, scaled_denominator)
    twice = 2 * remainder
    if twice > scaled_denominator or (twice == scaled_denominator and mantissa & 1):
        mantissa += 1
    if mantissa == 64:
        mantissa = 32
        exponent += 1
    return exponent, mantissa - 32


def float_weight(sigma, gain_square_sum, weight_shift):
    product = sigma * sigma * max(1, gain_square_sum)
    exponent, fraction = round_to_float(1 << weight_shift, product)
    if exponent < -10:
        return product, 0, 0
    if exponent > 5:
        return product, 15, 31
    return product, exponent + 10, fraction


def integer_weight(biased_exponent, fraction):
    shift = biased_exponent - 10 - 5
    mantissa = 32 + fraction
    if shift >= 0:
        value = mantissa << shift
    else:
        value = (mantissa + (1 << (-shift - 1))) >> -shift
    return min(31, max(1, value))


def filter_group(patches, config, statistics):
    """Run one group of 8 patches from forward DCT to the clamped pixels.
    Give the filtered patches and (level, sigma, gain square sum)."""
    forward = [forward_dct(patch, statistics) for patch in patches]
    level = sum(block[0][0] for block in forward)
    sigma = noise_deviation(level, config.noise)
    reciprocal = 65536 // sigma

    # Filter each coefficient position across the group
    filtered = [[[0] * 8 for _ in range(8)] for _ in range(8)]
    gain_square_sum = 0
    for k in range(8):
        for l in range(8):
            values = [block[k][l] for block in forward]
            spectrum = haar(values, HAAR_FORWARD, statistics, "saturate_haar")
            shrunk = []
            for coefficient in spectrum:
                value, factor = shrink(coefficient, reciprocal, config.gain, statistics)
                shrunk.append(value)
                gain_square_sum += factor * factor
            restored = haar(shrunk, HAAR_INVERSE, statistics, "saturate_inverse_haar")
            for j in range(8):
                filtered[j][k][l] = restored[j]

    pixels = [inverse_dct(block, statistics) for block in filtered]
    return pixels, level, sigma, gain_square_sum


# Aggregation and normalize

class Aggregator:
    def __init__(self, height):
        self.height = height
        self.weight_sum = [[0] * OUTPUT_COLUMNS for _ in range(height)]
        self.pixel_sum = [[0] * OUTPUT_COLUMNS for _ in range(height)]
        self.drops = 0

    def add_patch(self, top, left, pixels, weight):
        for r in range(8):
            row = top + r
            if not 0 <= row < self.height:
                continue
            weights = self.weight_sum[row]
            sums = self.pixel_sum[row]
            for n in range(8):
                column = left + n
                if not 0 <= column < OUTPUT_COLUMNS:
                    continue
                if weights[column] + weight > WEIGHT_SUM_LIMIT:
                    self.drops += 1
                    continue
                weights[column] += weight
                sums[column] += weight * pixels[r][n]

    def normalize(self):
        output = []
        for weights, sums in zip(self.weight_sum, self.pixel_sum):
            output.append([min(PIXEL_MAX, (2 * total + weight) // (2 * weight))
                           for weight, total in zip(weights, sums)])
        return output


def process_stripe(rows, config, statistics):
    view = StripeView(rows)
    aggregator = Aggregator(config.height)
    groups = []
    for band_row in range(0, config.height, 4):
        for reference_column in range(0, OUTPUT_COLUMNS, 4):
            matches = match_group(view, band_row, reference_column)
            origins = [(band_row, reference_column)] + [
                (band_row + dy, reference_column + dx) for dy, dx in matches]
            patches = [view.patch(top, left) for top, left in origins]
            pixels, level, sigma, gain_square_sum = filter_group(patches, config, statistics)
            product, exponent, fraction = float_weight(sigma, gain_square_sum,
                                                       config.weight_shift)
            weight = integer_weight(exponent, fraction)
            if exponent == 0 and fraction == 0:
                statistics["float_exponent_low"] += 1
            if exponent == 15 and fraction == 31:
                statistics["float_exponent_high"] += 1

            # Aggregate in emission order
            for (top, left), patch_pixels in zip(origins, pixels):
                aggregator.add_patch(top, left, patch_pixels, weight)
            groups.append(GroupRecord(band_row, reference_column, matches, level, sigma,
                                      gain_square_sum, product, exponent, fraction, weight))
    return StripeResult(rows, aggregator.normalize(), groups, aggregator.drops)


# Output stream

def output_beats(image):
    beats = []
    for row_index, row in enumerate(image):
        for beat in range(OUTPUT_BEATS_PER_ROW):
            data = 0
            for k in range(PIXELS_PER_BEAT):
                data |= row[PIXELS_PER_BEAT * beat + k] << (16 * k)
            user = row_index == 0 and beat == 0
            last = beat == OUTPUT_BEATS_PER_ROW - 1
            beats.append((data, last, user))
    return beats


def status_word(drops, error_tlast, error_tuser):
    return (drops << 16) | (int(error_tuser) << 2) | (int(error_tlast) << 1)


def run(config, beats):
    """Run a stream of raw input beats (data, last, user) through the block."""
    config.check()
    framer = frame_stream(beats, config.height)
    statistics = collections.Counter()
    stripes = []
    out_beats = []
    drops = 0
    for rows in framer.stripes:
        result = process_stripe(rows, config, statistics)
        stripes.append(result)
        out_beats.extend(output_beats(result.output))
        drops = min(DROPS_LIMIT, drops + result.drops)
    pending = len(framer.rows) if framer.rows is not None else 0
    return ModelResult(stripes, out_beats, status_word(drops, framer.error_tlast,
                                                       framer.error_tuser),
                       drops, framer.error_tlast, framer.error_tuser, pending, statistics)


# Case folders

def read_hex(path):
    values = []
    for line in path.read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("//"):
            values.append(int(line, 16))
    return values


def read_case(directory):
    config = Config()
    for word in read_hex(directory / "config.hex"):
        address, data = word >> 32, word & 0xFFFFFFFF
        if address == 0xFFF:
            break
        if address == 0x00C:
            config.height = data & 0xFFF
        elif address == 0x010:
            config.weight_shift = data & 0x3F
        elif 0x100 <= address < 0x200:
            config.noise[(address - 0x100) // 4] = data & 0xFFF
        elif 0x200 <= address < 0x300:
            config.gain[(address - 0x200) // 4] = data & 0xFF
    beats = []
    for word in read_hex(directory / "input.hex"):
        if word >> 67:
            break
        beats.append((word & ((1 << 64) - 1), bool(word >> 64 & 1), bool(word >> 65 & 1)))
    return config, beats


def main(arguments):
    for name in arguments:
        directory = pathlib.Path(name)
        config, beats = read_case(directory)
        result = run(config, beats)

        # List every group
        print(f"{directory.name}: H {config.height}, WEIGHT_SHIFT {config.weight_shift}")
        print("stripe band column matches (dy,dx) level sigma gain_square_sum E f weight")
        for index, stripe in enumerate(result.stripes):
            for group in stripe.groups:
                matches = " ".join(f"{dy:+d},{dx:+d}" for dy, dx in group.matches)
                print(f"{index} {group.band_row} {group.reference_column} {matches} "
                      f"{group.level} {group.sigma} {group.gain_square_sum} "
                      f"{group.exponent} {group.fraction} {group.weight}")

        # Compare with the expected beats
        expected = [word for word in read_hex(directory / "expect.hex") if not word >> 67]
        produced = [(int(user) << 65) | (int(last) << 64) | data
                    for data, last, user in result.beats]
        status = read_hex(directory / "status.hex")[0]
        same = expected == produced and status == result.status
        print(f"{directory.name}: {len(produced)} beats, STATUS 0x{result.status:08X}, "
              f"{'matches' if same else 'differs from'} the case files")


if __name__ == "__main__":
    main(sys.argv[1:])
