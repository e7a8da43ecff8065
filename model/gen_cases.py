#!/usr/bin/env python3
# Sarnen-ME test case generator

import argparse
import itertools
import pathlib
import sys
import time

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import sme_model as model  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
SIZE = model.WINDOW_SIZE
ORIGIN = model.WINDOW_ORIGIN
BLOCK = model.BLOCK_SIZE
RANGE = model.SEARCH_RANGE


# Fault variants that a case must tell apart from the model

class OrWriteModel(model.SarnenModel):
    def store_word(self, physical, plane, index, samples):
        columns = slice(model.SAMPLES_PER_WORD * index, model.SAMPLES_PER_WORD * (index + 1))
        self.memory[plane, physical, columns] |= np.array(samples, dtype=np.int64)


class UncheckedLaneModel(model.SarnenModel):
    def lane_valid(self, x):
        return True

    def search(self, trace, window, source):
        # Keep the integer winner when its half-sample neighbours leave the window
        try:
            super().search(trace, window, source)
        except model.ModelError:
            trace.best_half = model.Candidate(0, 0, 0, 0)


class FloorPredictorModel(model.SarnenModel):
    def predictor_seed(self, pred_x, pred_y):
        return (model.clamp(pred_x >> 1, -RANGE, RANGE), model.clamp(pred_y >> 1, -RANGE, RANGE))


class LastTieModel(model.SarnenModel):
    def replaces(self, value, best):
        return best is None or value <= best.cost


class LiveLambdaModel(model.SarnenModel):
    # A LAMBDA write for the next block lands after the first seed
    def candidate_lambda(self, block, later):
        if later and block + 1 < len(self.lambdas):
            return self.lambdas[block + 1]
        return self.lambdas[block]


class StaleLambdaModel(model.SarnenModel):
    def candidate_lambda(self, block, later):
        return self.lambdas[max(block - 1, 0)]


class NarrowSatdModel(model.SarnenModel):
    def neighbour_distortion(self, value):
        return value & ((1 << model.SAD_BITS) - 1)


# Picture helpers

def smooth_noise(rng, shape, radius):
    field = rng.standard_normal(shape)
    kernel = np.ones(2 * radius + 1) / (2 * radius + 1)
    for _ in range(2):
        for axis in range(len(shape)):
            field = np.apply_along_axis(lambda line: np.convolve(line, kernel, mode="same"), axis, field)
    return field / np.abs(field).max()


def textured_window(rng, contrast=380, detail=90, radius=4):
    planes = []
    for plane in range(model.PLANES):
        scale = contrast if plane == 0 else contrast // 2
        value = 512 + scale * smooth_noise(rng, (SIZE, SIZE), radius)
        value += detail * smooth_noise(rng, (SIZE, SIZE), 1)
        planes.append(value)
    return np.clip(np.rint(planes), 0, model.SAMPLE_MAX).astype(np.int64)


def block_at(window, vx, vy):
    return window[:, ORIGIN + vy:ORIGIN + vy + BLOCK, ORIGIN + vx:ORIGIN + vx + BLOCK].copy()


def displaced_block(window, mv_x, mv_y):
    # Predict the block at a half-sample vector with the model's own filters
    if mv_x % 2 == 0 and mv_y % 2 == 0:
        return block_at(window, mv_x // 2, mv_y // 2)
    bx = mv_x // 2
    by = mv_y // 2
    dx = mv_x - 2 * bx
    dy = mv_y - 2 * by
    return np.array([model.half_prediction(window[plane], model.PLANE_FILTERS[plane], bx, by, dx, dy)
                     for plane in range(model.PLANES)])


def add_noise(rng, block, amplitude):
    noise = rng.integers(-amplitude, amplitude + 1, block.shape)
    return np.clip(block + noise, 0, model.SAMPLE_MAX)


# Case assembly

class Case:

    def __init__(self, name):
        self.name = name
        self.window = []
        self.source = []
        self.seeds = []
        self.lambdas = []
        self.outcome = None

    def load(self, window):
        self.window += model.load_words(window)

    def slide(self, rows):
        self.window += model.slide_words(rows)

    def block(self, source, seeds, lam, pred=(0, 0), new_window=True, count=None):
        assert 0 <= lam <= 0xFFFF
        count = len(seeds) if count is None else count
        tag = len(self.lambdas) % 16
        self.seeds.append(model.header_word(pred[0], pred[1], count, new_window, tag))
        self.seeds += [model.seed_word(x, y) for x, y in seeds]
        self.source += model.source_words(source)
        self.lambdas.append(lam)

    def run(self, model_class=model.SarnenModel):
        return model_class().run(self.window, self.source, self.seeds, self.lambdas)

    def solve(self, status=0):
        outcome = model.run_checked(self.window, self.source, self.seeds, self.lambdas)
        assert outcome.window_words_taken == len(self.window), f"{self.name}: window words left over"
        assert outcome.seed_words_taken == len(self.seeds), f"{self.name}: seed words left over"
        assert outcome.source_words_taken == len(self.source), f"{self.name}: source words left over"
        assert outcome.status == status, \
            f"{self.name}: STATUS {outcome.status:#04x}, planned {status:#04x}"
        for word in outcome.results:
            assert model.decode_result(word)["spare"] == 0
        self.outcome = outcome
        return outcome

    def differs(self, model_class, block=None):
        # Tell whether a fault variant gives other results (a variant that fails counts)
        try:
            variant = self.run(model_class)
        except model.ModelError:
            return True
        if block is None:
            return (variant.results, variant.status) != (self.outcome.results, self.outcome.status)
        return variant.results[2 * block:2 * block + 2] != self.outcome.results[2 * block:2 * block + 2]

    def moves_winner(self, model_class, block):
        best = self.outcome.blocks[block].best_integer
        moved = self.run(model_class).blocks[block].best_integer
        return (moved.mv_x, moved.mv_y) != (best.mv_x, best.mv_y)

    def write(self, root):
        folder = root / self.name
        folder.mkdir(parents=True, exist_ok=True)
        counts = (len(self.window), len(self.source), len(self.seeds), len(self.lambdas),
                  len(self.outcome.results))
        files = {"win.hex": (self.window, 32),
                 "src.hex": (self.source, 60),
                 "seed.hex": (self.seeds, 8),
                 "res.hex": (self.outcome.results, 16),
                 "lambda.hex": (self.lambdas, 4),
                 "status.hex": ([self.outcome.status], 2),
                 "count.hex": (counts, 8)}
        for name, (words, digits) in files.items():
            text = "".join(f"{word:0{digits}x}\n" for word in words)
            (folder / name).write_text(text)
        return counts


# Workload picture pair

REGION_TOP = 32
REGION_LEFT = 32
PICTURE = 128
COLUMN_LAMBDAS = (0x0080, 0x0200, 0x0600, 0x1400)


def workload_picture(rng):
    planes = []
    for plane in range(model.PLANES):
        contrast = 330 if plane == 0 else 160
        value = 512 + contrast * smooth_noise(rng, (PICTURE, PICTURE), 6)
        value += (110 if plane == 0 else 40) * smooth_noise(rng, (PICTURE, PICTURE), 1)
        planes.append(value)
    picture = np.clip(np.rint(planes), 0, model.SAMPLE_MAX).astype(np.int64)

    # Paint flat screen areas with sharp glyph strokes
    flat = np.zeros((PICTURE, PICTURE), dtype=bool)
    flat[60:110, 20:70] = True
    flat[20:52, 80:120] = True
    picture[:, flat] = np.array([[220], [470], [560]])
    for _ in range(10):
        top, left = rng.integers(62, 100), rng.integers(22, 60)
        height, width = rng.integers(1, 4), rng.integers(3, 9)
        picture[:, top:top + height, left:left + width] = np.array([[[900]], [[500]], [[610]]])
    return picture, flat


def workload_vectors(rng):
    vectors = {}
    for column in range(4):
        for row in range(4):
            vx = int(rng.integers(-34, 35))
            vy = int(rng.integers(-34, 35))
            if (column + row) % 5 == 0:
                vx &= ~1
                vy &= ~1
            vectors[column, row] = (vx, vy)
    vectors[1, 3] = (0, 0)
    return vectors


def picture_window(picture, top, left):
    return picture[:, top - ORIGIN:top - ORIGIN + SIZE, left - ORIGIN:left - ORIGIN + SIZE]


def workload_seeds(rng, vector, pred, total):
    true_x = vector[0] // 2
    true_y = vector[1] // 2

    # Mix near-true, predictor and random seeds, then repeat a few
    offsets = ((0, 0), (1, 1), (2, -1), (model.LANES - 1, 0), (1, 0), (2, 1))
    near = [(true_x - lane, true_y + dy) for lane, dy in offsets]
    px, py = model.round_predictor(pred[0]), model.round_predictor(pred[1])
    predicted = [(px, py), (px - 1, py), (px, py + 1), (px - 3, py - 1)]
    random_count = max(total - len(near) - len(predicted) - total // 8, 0)
    random = [tuple(int(value) for value in rng.integers(-30, 31, 2)) for _ in range(random_count)]
    seeds = near + predicted + random
    seeds += [seeds[int(index)] for index in rng.integers(0, len(seeds), max(total - len(seeds), 0))]
    order = rng.permutation(len(seeds))
    return [seeds[int(index)] for index in order][:total]


def column_order(columns, rows):
    # Four columns of four, each top to bottom, as the interface's block order asks
    return [(column, row) for column in range(columns) for row in range(rows)]


def z_scan_order(side):
    # The encoder's coding order: z-scan of the side x side blocks of a region
    bits = side.bit_length() - 1
    order = []
    for index in range(side * side):
        column = sum(((index >> (2 * bit)) & 1) << bit for bit in range(bits))
        row = sum(((index >> (2 * bit + 1)) & 1) << bit for bit in range(bits))
        order.append((column, row))
    return order


def workload_case(name, columns, rows, seed_count, order=None):
    rng = np.random.default_rng(20260101)
    reference, flat = workload_picture(rng)
    vectors = workload_vectors(rng)
    noise_rng = np.random.default_rng(7)
    seed_rng = np.random.default_rng(11 + seed_count)
    case = Case(name)

    # A block below the one before takes a slide, and that block's vector is its predictor.
    # Any other block takes a load, with the vector of the top of the previous column as the
    # predictor in the column order, or of the block before it in a given order.
    positions = column_order(columns, rows) if order is None else order
    for index, (column, row) in enumerate(positions):
        left = REGION_LEFT + 16 * column
        top = REGION_TOP + 16 * row
        window = picture_window(reference, top, left)
        below = index > 0 and positions[index - 1] == (column, row - 1)

        # Send a load, or only the sixteen new rows for the block below the one before
        if below:
            case.slide(window[:, SIZE - model.SLIDE_ROWS:])
        else:
            case.load(window)

        # Move the reference by the block vector and add noise outside flat areas
        vector = vectors[column, row]
        source = displaced_block(window, *vector)
        if not flat[top:top + BLOCK, left:left + BLOCK].all():
            source = add_noise(noise_rng, source, 4)

        if below:
            pred = vectors[column, row - 1]
        elif order is None:
            pred = vectors[column - 1, 0] if column > 0 else (0, 0)
        else:
            pred = vectors[positions[index - 1]] if index > 0 else (0, 0)
        seeds = workload_seeds(seed_rng, vector, pred, seed_count)
        case.block(source, seeds, COLUMN_LAMBDAS[column], pred=pred)
    return case


def workload():
    case = workload_case("workload", 4, 4, 32)
    case.solve()
    assert case.differs(LastTieModel), "workload: no tie decides a result"
    return case


def z_scan():
    # The workload's sixteen blocks in z-scan order, so every block needs a load
    case = workload_case("z_scan", 4, 4, 32, order=z_scan_order(4))
    case.solve()
    return case


def short():
    case = workload_case("short", 1, 2, 8)
    case.solve()
    return case


# Range and clamping

def range_case():
    rng = np.random.default_rng(31)
    window = textured_window(rng)

    # Keep one flat corner for the tie block
    window[:, 40:72, 0:34] = np.array([[[300]], [[520]], [[480]]])
    case = Case("range")
    case.load(window)

    # 32 seeds at and beyond the range, true match on the invalid lane x = 25
    far = [(24, 24), (-24, -24), (25, -25), (-25, 25), (127, -128), (-128, 127),
           (22, 3), (23, 3), (21, -7), (24, 3), (127, 3), (-128, -3)]
    random = [tuple(int(value) for value in rng.integers(-40, 41, 2)) for _ in range(32 - len(far))]
    case.block(block_at(window, 25, 3), far + random, 0x0100, pred=(40, 6))

    # No seeds: predictor (-3, 6) rounds to (-1, 3), exact match one column left
    case.block(block_at(window, -2, 3), [], 0x0100, pred=(-3, 6), new_window=False)

    # One seed clamped to (-24, -24)
    case.block(add_noise(rng, block_at(window, -24, -24), 6), [(-128, -128)], 0x0100, pred=(-48, -48),
               new_window=False)

    # A header that claims 33 seeds, the 33rd being the exact match
    misses = [tuple(int(value) for value in rng.integers(-24, -4, 2)) for _ in range(32)]
    case.block(block_at(window, 10, -7), misses + [(10, -7)], 0x0100, pred=(20, -14),
               new_window=False, count=33)

    # No seeds with a far predictor, so only lane 0 of (24, -24) is valid
    case.block(add_noise(rng, block_at(window, 24, -24), 6), [], 0x0100, pred=(511, -512),
               new_window=False)

    # No seeds: predictor (-1, 2) rounds up to (0, 1), exact match at (-1, 1)
    case.block(block_at(window, -1, 1), [], 0x0100, pred=(-1, 2), new_window=False)

    # One seed whose last lane, at x = 25, would hold the exact match
    case.block(block_at(window, 25, -20), [(26 - model.LANES, -20)], 0x0180, pred=(46, -40),
               new_window=False)

    # Equal costs in the flat corner, where the last lane of the second seed ties the first
    flat_source = np.array([[[300]], [[520]], [[480]]]) * np.ones((1, BLOCK, BLOCK), dtype=np.int64)
    case.block(flat_source, [(-17, 18), (-18 - model.LANES, 18)], 0x0100, pred=(-36, 36),
               new_window=False)

    case.solve(model.STATUS_SEED_COUNT | model.STATUS_SEED_FRAMING)
    blocks = case.outcome.blocks
    assert case.moves_winner(UncheckedLaneModel, 0) and case.moves_winner(UncheckedLaneModel, 6), \
        "range: lanes past +24 never win"
    assert case.moves_winner(FloorPredictorModel, 1) and case.moves_winner(FloorPredictorModel, 5), \
        "range: a floored predictor finds the same vector"
    assert blocks[1].seeds == [(-1, 3)] and blocks[5].seeds == [(0, 1)]
    assert blocks[2].seeds == [(-24, -24)] and blocks[4].seeds == [(24, -24)]
    assert len(blocks[3].seeds) == 32
    assert (blocks[3].best_integer.mv_x, blocks[3].best_integer.mv_y) != (20, -14), \
        "range: the 33rd seed was searched"
    assert len(blocks[4].integer) == 1
    assert case.moves_winner(LastTieModel, 7), "range: the flat block has no tie"
    return case


# Window corners

# half-sample neighbours in issue order
NEIGHBOURS = ((-1, -1), (0, -1), (1, -1), (-1, 0), (1, 0), (-1, 1), (0, 1), (1, 1))


def corners():
    rng = np.random.default_rng(41)
    case = Case("corners")

    # Match each of the eight neighbours exactly, eight times, on a busy picture that slides
    # down one slide a block. An error in any filter tap then changes a prediction of the
    # winner and with it the cost.
    exact_blocks = 64
    busy = np.zeros((model.PLANES, SIZE + model.SLIDE_ROWS * (exact_blocks - 1), SIZE), dtype=np.int64)
    for plane in range(model.PLANES):
        value = 512 + 450 * smooth_noise(rng, busy.shape[1:], 1)
        busy[plane] = np.clip(np.rint(value), 0, model.SAMPLE_MAX)
    exact = []
    while len(exact) < exact_blocks:
        dx, dy = NEIGHBOURS[len(exact) % 8]
        bx, by = (int(value) for value in rng.integers(-20, 21, 2))
        window = busy[:, model.SLIDE_ROWS * len(exact):model.SLIDE_ROWS * len(exact) + SIZE]
        source = displaced_block(window, 2 * bx + dx, 2 * by + dy)
        seed = (bx - 1 if dx < 0 else bx, by)
        trial = Case("trial")
        trial.load(window)
        trial.block(source, [seed], 0x0100)
        half = trial.solve().blocks[0].best_half
        if (half.mv_x, half.mv_y, half.distortion) != (2 * bx + dx, 2 * by + dy, 0):
            continue
        if exact:
            case.slide(window[:, SIZE - model.SLIDE_ROWS:])
        else:
            case.load(window)
        case.block(source, [seed], 0x0100)
        exact.append((2 * bx + dx, 2 * by + dy))

    window = textured_window(rng, contrast=450, detail=20, radius=5)
    case.load(window)

    # Match the outward diagonal half-sample neighbour of each corner
    for index, (cx, cy) in enumerate(((-24, -24), (24, -24), (-24, 24), (24, 24))):
        dx, dy = (1 if cx > 0 else -1), (1 if cy > 0 else -1)
        source = displaced_block(window, 2 * cx + dx, 2 * cy + dy)
        last_lane = model.LANES - 1
        inward = (cx - last_lane if cx > 0 else cx + 1, cy - dy * 2)
        beyond = (cx + 6 * dx, cy + 5 * dy)
        seeds = [inward, (cx - 2 * dx, cy - dy), beyond, (cx - last_lane * dx, cy)]
        seeds += [tuple(int(value) for value in rng.integers(-20, 21, 2)) for _ in range(4)]
        case.block(source, seeds, 0x0200, pred=(2 * cx, 2 * cy), new_window=index == 0)

    case.solve()
    for trace, vector in zip(case.outcome.blocks, exact):
        half = trace.best_half
        assert (half.mv_x, half.mv_y, half.distortion) == (*vector, 0)
    for trace, (cx, cy) in zip(case.outcome.blocks[len(exact):], ((-24, -24), (24, -24), (-24, 24), (24, 24))):
        best = trace.best_integer
        assert (best.mv_x, best.mv_y) == (2 * cx, 2 * cy), \
            f"corners: block {trace.index} misses its corner"
        half = trace.best_half
        assert (half.mv_x, half.mv_y) == (2 * cx + np.sign(cx), 2 * cy + np.sign(cy))
        assert half.distortion == 0
    return case


# Extremes

BENT_PIECES = [piece for piece in itertools.product((1, -1), repeat=4) if piece.count(-1) in (1, 3)]


def bent_pattern(rng):
    # Chain 4-sample pieces whose Hadamard magnitudes are all equal, so every tile is bent
    def line():
        numbers = rng.integers(0, len(BENT_PIECES), 4)
        inner = [value for number in numbers for value in BENT_PIECES[number]]
        return np.array([int(value) for value in rng.choice((1, -1), 4)] + inner
                        + [int(value) for value in rng.choice((1, -1), 4)])
    rows, columns = line(), line()
    signs = np.outer(rows, columns)
    window_part = np.where(signs < 0, model.SAMPLE_MAX, 0)
    source = np.where(signs[4:20, 4:20] > 0, model.SAMPLE_MAX, 0)
    return window_part, source


def strongest_bent(rng, taps, trials):
    # Keep the pattern whose weakest neighbour has the largest SATD
    best = None
    for _ in range(trials):
        window_part, source = bent_pattern(rng)
        plane = np.zeros((SIZE, SIZE), dtype=np.int64)
        plane[48:72, 48:72] = window_part
        weakest = min(model.satd(source - model.half_prediction(plane, taps, 24, 24, dx, dy))
                      for dx, dy in model.NEIGHBOURS)
        if best is None or weakest > best[0]:
            best = (weakest, window_part, source)
    return best


def extremes():
    rng = np.random.default_rng(51)
    window = textured_window(rng)
    case = Case("extremes")

    # Fill the corner regions for full-scale SAD in every plane
    window[:, 0:28, 0:32] = model.SAMPLE_MAX
    window[:, 0:28, 44:72] = 0
    case.block(np.zeros((3, BLOCK, BLOCK), dtype=np.int64), [(-24, -24)], 0x0000)
    case.block(np.full((3, BLOCK, BLOCK), model.SAMPLE_MAX), [(24, -24)], 0x0000, new_window=False)

    # Search bent patterns for a half-sample SATD above 2^20 at (24, 24)
    source = np.zeros((3, BLOCK, BLOCK), dtype=np.int64)
    for plane in range(model.PLANES):
        _, window_part, source[plane] = strongest_bent(rng, model.PLANE_FILTERS[plane], 120)
        window[plane, 48:72, 48:72] = window_part
    case.block(source, [(24, 24)], 0x0000, new_window=False)

    # Repeat it with the largest lambda and the farthest predictor
    case.block(source, [(30, 30)], 0xFFFF, pred=(-512, -512), new_window=False)

    # Load the window once every region is painted
    case.load(window)
    case.solve()
    blocks = case.outcome.blocks
    full_sad = model.PLANES * BLOCK * BLOCK * model.SAMPLE_MAX
    assert blocks[0].best_integer.distortion == full_sad
    assert blocks[1].best_integer.distortion == full_sad
    assert blocks[2].best_half.distortion > 1 << 20, "extremes: half-sample SATD stays below 2^20"
    assert case.differs(NarrowSatdModel, 2), "extremes: a 20-bit SATD sum gives the same result"
    print(f"  half-sample SATD {blocks[2].best_half.distortion} best, "
          f"{max(candidate.distortion for candidate in blocks[2].half)} largest neighbour")

    # Check the largest rate, R = 42 at 561 half-samples from the predictor in both components
    assert blocks[3].best_half.cost == blocks[2].best_half.distortion + ((0xFFFF * 42) >> 8)
    assert blocks[3].best_half.cost < model.COST_MAX
    print(f"  largest cost {blocks[3].best_half.cost}, below the saturation value {model.COST_MAX}")
    return case


# Lambda changes

def flat_window(level=512):
    return np.full((model.PLANES, SIZE, SIZE), level, dtype=np.int64)


def lambda_case():
    case = Case("lambda")
    flat = flat_window()[:, :BLOCK, :BLOCK]

    # Equal rates for (24, 3) and (24, -3), a 48 SAD step between them
    window = flat_window()
    window[:, 26, :] += 1
    case.load(window)
    case.block(flat, [(24, 3), (24, -3)], 0x0800, pred=(48, 0))

    # A 32 SAD step that only a lambda of 1.0 lets (24, -3) beat (24, 0)
    window = flat_window()
    window[0, 42, :] += 2
    case.load(window)
    case.block(flat, [(24, 0), (24, -3)], 0x0100, pred=(48, 0))

    # Keep the window for a zero and a full-scale lambda
    case.block(flat, [(24, 0), (24, -3)], 0x0000, pred=(48, 0), new_window=False)
    case.block(flat, [(24, 0), (24, -3)], 0xFFFF, pred=(48, 0), new_window=False)

    case.solve()
    first, second = case.outcome.blocks[:2]
    rates = [candidate.cost - candidate.distortion for candidate in first.integer]
    assert rates[0] == rates[1], "lambda: the two seeds of the first block have different rates"
    assert model.eg_length(6) == model.eg_length(-6)
    assert case.moves_winner(LiveLambdaModel, 0), "lambda: a late LAMBDA write keeps the first winner"
    assert case.moves_winner(StaleLambdaModel, 1), "lambda: a stale LAMBDA keeps the second winner"
    assert (first.best_integer.mv_y, second.best_integer.mv_y) == (6, -6)
    return case


# Slides over all-ones rows

def slide_or():
    rng = np.random.default_rng(61)
    slides = 5
    picture = np.zeros((model.PLANES, SIZE + model.SLIDE_ROWS * slides, SIZE), dtype=np.int64)
    for plane in range(model.PLANES):
        value = 512 + 350 * smooth_noise(rng, picture.shape[1:], 4)
        picture[plane] = np.clip(np.rint(value), 0, model.SAMPLE_MAX - 1)
    picture[:, :model.SLIDE_ROWS] = model.SAMPLE_MAX
    case = Case("slide_or")

    # Load, then five slides so the ring base wraps
    vectors = [(-6, -10), (9, 37), (-20, 30), (4, -35), (30, 41), (-12, 44)]
    for index, vector in enumerate(vectors):
        window = picture[:, model.SLIDE_ROWS * index:model.SLIDE_ROWS * index + SIZE]
        if index == 0:
            case.load(window)
        else:
            case.slide(window[:, SIZE - model.SLIDE_ROWS:])
        true_x, true_y = vector[0] // 2, vector[1] // 2
        seeds = [(true_x - 1, true_y), (true_x - 2, true_y + 1), (true_x, true_y - 1)]
        seeds += [tuple(int(value) for value in rng.integers(-24, 25, 2)) for _ in range(5)]
        case.block(add_noise(rng, displaced_block(window, *vector), 3), seeds, 0x0180, pred=vector)

    case.solve()
    assert case.differs(OrWriteModel, 1), "slide_or: an OR-ing memory still gives the right answer"
    return case


# Protocol errors

def protocol():
    rng = np.random.default_rng(71)
    window = textured_window(rng)
    below = textured_window(rng)[:, :model.SLIDE_ROWS]
    case = Case("protocol")

    # Send a stray word, two abandoned transfers, a load, a stray word and a slide
    load = model.load_words(window)
    slide = model.slide_words(below)
    case.window = [load[5]] + load[:100] + slide[:40] + load + [load[7]] + slide

    # Frame the seed stream with stray seeds and short lists
    moved = np.concatenate((window[:, model.SLIDE_ROWS:], below), axis=1)
    plans = [(window, (3, -2), [(1, -2), (-5, 4), (2, -3), (3, 0)], 4, True),
             (moved, (-7, 9), [(-8, 9), (0, 0), (-9, 8)], 8, True),
             (moved, (12, -5), [], 2, False),
             (moved, (0, 14), [(0, 13), (-2, 14), (5, 5)], 3, False),
             (moved, (-15, -15), [], 0, False)]
    case.seeds = [model.seed_word(3, 3), model.seed_word(-4, 1)]
    for index, (picture, vector, seeds, count, new_window) in enumerate(plans):
        pred = (2 * vector[0] + 1, 2 * vector[1] - 1)
        source = add_noise(rng, block_at(picture, *vector), 5)
        case.block(source, seeds, 0x0100 + 0x40 * index, pred=pred, new_window=new_window, count=count)
        if index == 3:
            case.seeds.append(model.seed_word(7, 7))
    case.seeds.append(model.seed_word(-2, -2))

    case.solve(model.STATUS_SEED_FRAMING | model.STATUS_SEED_SHORT
               | model.STATUS_WIN_RESTART | model.STATUS_WIN_FRAMING)
    blocks = case.outcome.blocks
    assert [len(trace.seeds) for trace in blocks] == [4, 3, 1, 3, 1]
    return case


GENERATORS = {"workload": workload, "short": short, "range": range_case, "corners": corners,
              "extremes": extremes, "lambda": lambda_case, "slide_or": slide_or, "protocol": protocol,
              "z_scan": z_scan}


def main():
    parser = argparse.ArgumentParser(description="Write the Sarnen-ME test cases")
    parser.add_argument("--out", type=pathlib.Path, default=CASES)
    parser.add_argument("names", nargs="*", help=f"cases to write (default all: {' '.join(GENERATORS)})")
    arguments = parser.parse_args()
    unknown = set(arguments.names) - set(GENERATORS)
    if unknown:
        parser.error(f"unknown case {' '.join(sorted(unknown))}")

    started = time.time()
    for name in arguments.names or GENERATORS:
        begin = time.time()
        print(f"case {name}: generating", flush=True)
        case = GENERATORS[name]()
        window, source, seeds, blocks, results = case.write(arguments.out)
        print(f"case {name}: {blocks} blocks, {window} window, {source} source, {seeds} seed words, "
              f"{results} results, STATUS {case.outcome.status:#04x}, {time.time() - begin:.1f} s",
              flush=True)
    print(f"all cases written to {arguments.out} in {time.time() - started:.1f} s")


if __name__ == "__main__":
    main()
