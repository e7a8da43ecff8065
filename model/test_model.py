# Sarnen-ME model self-test

import pathlib
import sys

import numpy as np
import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import sme_model as model  # noqa: E402

CASES = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"
FLAT = np.full((3, 72, 72), 512, dtype=np.int64)


def read_hex(path):
    return [int(line, 16) for line in path.read_text().split()]


def single_block(window, source, header, seeds, lam=0x100):
    stream = [header] + [model.seed_word(x, y) for x, y in seeds]
    return model.SarnenModel().run(model.load_words(window), model.source_words(source), stream, [lam])


# Rate

@pytest.mark.parametrize("value, length", [(0, 1), (1, 3), (-1, 3), (2, 5), (-2, 5), (3, 5), (-3, 5),
                                           (4, 7), (-4, 7), (7, 7), (-7, 7), (8, 9), (-8, 9),
                                           (561, 21), (-561, 21)])
def test_exp_golomb_length(value, length):
    assert model.eg_length(value) == length


def test_rate_truncates_and_cost_saturates():
    # R = 5 + 3 = 8, 0x0180 * 8 = 3072, >> 8 = 12
    assert model.rate(0x0180, 2, -1) == 12
    # R = 3 + 1 = 4, 0x00FF * 4 = 1020, >> 8 = 3
    assert model.rate(0x00FF, 1, 0) == 3
    assert model.cost(100, 0x0180, (10, 4), (8, 5)) == 112
    # R = 2 at lambda 1.0 adds 2
    assert model.cost(model.COST_MAX - 3, 0x0100, (0, 0), (0, 0)) == model.COST_MAX - 1
    assert model.cost(model.COST_MAX - 1, 0x0100, (0, 0), (0, 0)) == model.COST_MAX


# Half-sample filters

@pytest.mark.parametrize("dx, dy", model.NEIGHBOURS)
@pytest.mark.parametrize("taps", [model.LUMA_FILTER, model.CHROMA_FILTER])
def test_filter_keeps_constant(taps, dx, dy):
    plane = np.full((72, 72), 700, dtype=np.int64)
    assert (model.half_prediction(plane, taps, 5, -7, dx, dy) == 700).all()


@pytest.mark.parametrize("taps", [model.LUMA_FILTER, model.CHROMA_FILTER])
def test_filter_on_ramps(taps):
    columns = np.arange(16)
    horizontal = np.tile(3 * np.arange(72), (72, 1))
    vertical = horizontal.T * 5 // 3
    both = horizontal + vertical

    # Half columns of 3c sit at 3c + 1.5, rounded up
    assert (model.half_prediction(horizontal, taps, 0, 0, 1, 0)[4] == 86 + 3 * columns).all()
    assert (model.half_prediction(horizontal, taps, 0, 0, -1, 0)[4] == 83 + 3 * columns).all()

    # Half rows of 5r sit at 5r + 2.5, rounded up
    assert (model.half_prediction(vertical, taps, 0, 0, 0, 1)[:, 9] == 143 + 5 * columns).all()
    assert (model.half_prediction(vertical, taps, 0, 0, 0, -1)[:, 9] == 138 + 5 * columns).all()

    # Diagonal of 3c + 5r at (28.5 + j, 28.5 + i) is exact
    diagonal = model.half_prediction(both, taps, 0, 0, 1, 1)
    assert diagonal[0, 0] == 3 * 28 + 5 * 28 + 4
    assert diagonal[2, 6] == 3 * 34 + 5 * 30 + 4


def test_luma_filter_on_step_clips():
    plane = np.zeros((72, 72), dtype=np.int64)
    plane[:, 36:] = 1023
    row = model.half_prediction(plane, model.LUMA_FILTER, 0, 0, 1, 0)[0]
    # p = 33..37 gives 3069 >> 2, -8184 >> 2, 32736 >> 2, 73656 >> 2, 62403 >> 2
    assert list(row[5:10]) == [48, 0, 512, 1023, 975]


def test_negative_intermediate_floors():
    # H = (-11 * 17) >> 2 = -47, A = (-11 * -47) >> 6 = 8, pred = (8 + 8) >> 4 = 1
    plane = np.zeros((72, 72), dtype=np.int64)
    plane[27, 27] = 17
    assert model.half_prediction(plane, model.LUMA_FILTER, 0, 0, 1, 1)[0, 0] == 1


def test_window_edges_reachable():
    plane = np.zeros((72, 72), dtype=np.int64)
    model.half_prediction(plane, model.LUMA_FILTER, -24, -24, -1, -1)
    model.half_prediction(plane, model.LUMA_FILTER, 24, 24, 1, 1)
    with pytest.raises(model.ModelError):
        model.half_prediction(plane, model.LUMA_FILTER, 25, 0, 1, 0)


# SATD

BENT = np.outer([1, 1, 1, -1], [1, 1, 1, -1])


def test_hadamard_of_bent_tile():
    transformed = model.HADAMARD @ (1023 * BENT) @ model.HADAMARD.T
    assert np.abs(transformed).sum() == 65472
    assert model.satd(np.tile(1023 * BENT, (4, 4))) == 16 * 32736


def test_satd_small_tiles():
    impulse = np.zeros((16, 16), dtype=np.int64)
    impulse[5, 6] = 3
    assert model.satd(impulse) == 24
    assert model.satd(np.full((16, 16), 5, dtype=np.int64)) == 16 * 40
    assert model.satd(np.zeros((16, 16), dtype=np.int64)) == 0


# Search rules

def test_first_lowest_wins():
    source = FLAT[:, :16, :16]
    header = model.header_word(0, 0, 2, True, 3)
    outcome = single_block(FLAT, source, header, [(-3, 2), (1, -1)], lam=0)
    integer, half = [model.decode_result(word) for word in outcome.results]
    assert (integer["mv_x"], integer["mv_y"], integer["cost"]) == (-6, 4, 0)
    assert (half["mv_x"], half["mv_y"], half["kind"], half["tag"]) == (-7, 3, 1, 3)

    # Swapping the seeds swaps the winner
    outcome = single_block(FLAT, source, header, [(1, -1), (-3, 2)], lam=0)
    assert model.decode_result(outcome.results[0])["mv_x"] == 2


@pytest.mark.parametrize("pred, rounded", [(-3, -1), (-2, -1), (-1, 0), (0, 0), (1, 1), (3, 2),
                                           (47, 24), (48, 24), (49, 24), (-48, -24), (-49, -24),
                                           (-50, -24), (511, 24), (-512, -24)])
def test_predictor_rounding(pred, rounded):
    assert model.round_predictor(pred) == rounded


def test_zero_seed_block_and_clamping():
    source = FLAT[:, :16, :16]

    # Predictor (-3, 5) searches lanes -1..1 on row 3, so the winner is lane 0
    outcome = single_block(FLAT, source, model.header_word(-3, 5, 0, True, 0), [])
    assert [(c.mv_x, c.mv_y) for c in outcome.blocks[0].integer] == [(-2, 6), (0, 6), (2, 6)]

    # Seeds beyond the range clamp, and lanes past +24 are never candidates
    header = model.header_word(0, 0, 3, True, 0)
    outcome = single_block(FLAT, source, header, [(127, -128), (-128, 127), (22, 25)])
    vectors = [(c.mv_x, c.mv_y) for c in outcome.blocks[0].integer]
    assert vectors == [(48, -48), (-48, 48), (-46, 48), (-44, 48), (44, 48), (46, 48), (48, 48)]


# Streams and words

def test_result_word_layout():
    assert model.result_word(0x123456, -3, 5, 1, 9) == 0x1305FD123456
    assert model.decode_result(0x1305FD123456) == {"cost": 0x123456, "mv_x": -3, "mv_y": 5,
                                                    "kind": 1, "tag": 9, "spare": 0}


def test_header_fields():
    header = model.decode_header(model.header_word(-512, 511, 33, True, 15))
    fields = (header.pred_x, header.pred_y, header.count, header.new_window, header.tag)
    assert fields == (-512, 511, 33, True, 15)


def test_ring_base_after_slides():
    rows = np.arange(72 + 5 * 16)
    picture = np.broadcast_to(rows[None, :, None], (3, rows.size, 72)).astype(np.int64)
    words = model.load_words(picture[:, :72])
    for slide in range(5):
        words += model.slide_words(picture[:, 72 + 16 * slide:88 + 16 * slide])
    port = model.WindowPort(model.SarnenModel(), words)
    for _ in range(6):
        port.advance()
        port.fresh = False
    assert port.base == 8
    assert (port.logical()[:, :, 0] == rows[80:152]).all()


def test_window_framing_status():
    words = model.load_words(FLAT)
    port = model.WindowPort(model.SarnenModel(), [words[3]] + words[:10] + words)
    port.advance()
    assert port.status == model.STATUS_WIN_FRAMING | model.STATUS_WIN_RESTART
    assert port.fresh and port.defined


def test_seed_protocol_status():
    source = FLAT[:, :16, :16]
    stream = [model.seed_word(1, 1), model.header_word(0, 0, 33, True, 0)]
    stream += [model.seed_word(0, 0)] * 33
    stream += [model.header_word(0, 0, 4, False, 1), model.seed_word(2, 2)]
    stream += [model.header_word(0, 0, 0, False, 2)]
    outcome = model.SarnenModel().run(model.load_words(FLAT), model.source_words(source) * 3,
                                      stream, [0x100] * 3)
    expected = model.STATUS_SEED_COUNT | model.STATUS_SEED_FRAMING | model.STATUS_SEED_SHORT
    assert outcome.status == expected
    assert [len(trace.seeds) for trace in outcome.blocks] == [32, 1, 1]


def test_timing_dependent_stream_refused():
    source = FLAT[:, :16, :16]
    window = model.load_words(FLAT) * 2
    stream = [model.header_word(0, 0, 0, True, 0), model.header_word(0, 0, 0, False, 1)]
    with pytest.raises(model.ModelError):
        model.run_checked(window, model.source_words(source) * 2, stream, [0x100] * 2)

    # The same blocks are safe once the second load is taken by a new_window header
    stream[1] = model.header_word(0, 0, 0, True, 1)
    outcome = model.run_checked(window, model.source_words(source) * 2, stream, [0x100] * 2)
    assert [trace.transfers for trace in outcome.blocks] == [1, 2]


# Committed cases

class OrWriteModel(model.SarnenModel):
    def store_word(self, physical, plane, index, samples):
        self.memory[plane, physical, 12 * index:12 * index + 12] |= np.array(samples, dtype=np.int64)


def load_case(name):
    folder = CASES / name
    if not folder.is_dir():
        pytest.fail(f"{folder} is missing, run model/gen_cases.py")
    streams = [read_hex(folder / f"{part}.hex") for part in ("win", "src", "seed", "lambda")]
    expected = read_hex(folder / "res.hex"), read_hex(folder / "status.hex")[0]
    return streams, expected


@pytest.mark.parametrize("name", ["workload", "short", "range", "corners", "extremes", "lambda",
                                  "slide_or", "protocol", "z_scan"])
def test_case_files_match_model(name):
    streams, (results, status) = load_case(name)
    outcome = model.run_checked(*streams)
    assert (outcome.results, outcome.status) == (results, status)
    counts = read_hex(CASES / name / "count.hex")
    assert counts == [len(streams[0]), len(streams[1]), len(streams[2]), len(streams[3]), len(results)]


def test_or_writes_fail_slide_or():
    streams, (results, status) = load_case("slide_or")
    outcome = OrWriteModel().run(*streams)
    assert outcome.results != results
