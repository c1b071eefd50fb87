import numpy as np
import pytest

import alghero_model as model
import picture_content


# reference with G = 64 at (2, 2), H = 32 to its right, M = 16 below, zero elsewhere
def impulse_reference():
    reference = np.zeros((8, 8), dtype=np.int64)
    reference[2, 2] = 64
    reference[2, 3] = 32
    reference[3, 2] = 16
    return reference


# b = 60, h = 50, m = 20, s = 10, j = 44 worked out by hand from the six-tap sums
QUARTER_POSITIONS = {
    (0, 0): 64, (0, 1): 57, (0, 2): 50, (0, 3): 33,
    (1, 0): 62, (1, 1): 55, (1, 2): 47, (1, 3): 30,
    (2, 0): 60, (2, 1): 52, (2, 2): 44, (2, 3): 27,
    (3, 0): 46, (3, 1): 40, (3, 2): 32, (3, 3): 15,
}


@pytest.mark.parametrize("fraction", sorted(QUARTER_POSITIONS))
def test_quarter_sample_positions(fraction):
    x_frac, y_frac = fraction
    prediction = model.luma_prediction(impulse_reference(), 2, 2, x_frac, y_frac, size=1)
    assert int(prediction[0, 0]) == QUARTER_POSITIONS[fraction]


def test_negative_vector_takes_floor():
    prediction = model.luma_prediction(impulse_reference(), 3, 2, -1, 0, size=1)
    assert int(prediction[0, 0]) == QUARTER_POSITIONS[(3, 0)]


def test_half_sample_clips_both_ways():
    reference = np.zeros((8, 8), dtype=np.int64)
    reference[2, 1] = 255
    assert int(model.luma_prediction(reference, 2, 2, 2, 0, size=1)[0, 0]) == 0
    reference[2, 1] = 0
    reference[2, 2] = 255
    reference[2, 3] = 255
    assert int(model.luma_prediction(reference, 2, 2, 2, 0, size=1)[0, 0]) == 255


def test_reference_clamped_to_picture():
    reference = np.arange(64, dtype=np.int64).reshape(8, 8)
    prediction = model.luma_prediction(reference, 0, 0, -400, -400, size=2)
    assert prediction.tolist() == [[0, 0], [0, 0]]
    prediction = model.luma_prediction(reference, 6, 6, 400, 0, size=2)
    assert prediction.tolist() == [[55, 55], [63, 63]]


def test_chroma_eighth_sample():
    reference = np.zeros((16, 16), dtype=np.int64)
    reference[4, 4] = 64
    # xF = 3, yF = 5: A weight (8-3)(8-5) = 15
    prediction = model.chroma_prediction(reference, 8, 8, 3, 5)
    assert int(prediction[0, 0]) == (15 * 64 + 32) >> 6


def test_order_whole_picture():
    assert model.concealment_order(range(9), 3, 3) == [0, 1, 2, 5, 4, 3, 6, 7, 8]


def test_order_lost_row():
    assert model.concealment_order(range(4, 8), 4, 3) == [4, 5, 6, 7]


def test_order_falls_back_to_lowest_number():
    assert model.concealment_order({1, 3, 4, 5, 7}, 3, 3) == [1, 3, 4, 5, 7]


def test_order_prefers_right_then_below():
    assert model.concealment_order({2, 5, 6, 7, 8, 9}, 5, 3) == [2, 7, 8, 9, 6, 5]


def test_candidates_median_and_order():
    assert model.candidate_list([(4, 0), (8, 0), (-4, 4)]) == [(4, 0), (8, 0), (-4, 4), (0, 0)]
    assert model.candidate_list([(1, 1), (2, 2), (3, 3), (4, 4)]) == [(2, 2), (1, 1), (3, 3), (4, 4), (0, 0)]
    assert model.candidate_list([(400, -400)]) == [(192, -192), (0, 0)]
    assert model.candidate_list([]) == []


def test_spatial_weights():
    top = np.zeros(16)
    bottom = np.full(16, 255)
    block = model.spatial_fill(top, bottom, None, None, 16)
    assert block[0, 0] == 8 and block[15, 0] == 247
    side = np.full(16, 64)
    assert model.spatial_fill(top, bottom, side, side, 16)[0, 0] == 36
    assert (model.spatial_fill(None, None, None, None, 16) == 128).all()
    assert (model.spatial_fill(top + 90, None, None, None, 16) == 90).all()
    chroma = model.spatial_fill(np.zeros(8), np.full(8, 255), None, None, 8)
    assert chroma[0, 0] == 16 and chroma[7, 0] == 239


def test_vector_word_round_trip():
    word = model.encode_vector(-161, 152)
    assert model.decode_vector(word) == (-161, 152, True)
    assert word >> 30 & 1 == 0


def test_content_moves_with_channel_motion():
    channel = 0
    older = picture_content.luma_plane(channel, 1, 4, 4)
    newer = picture_content.luma_plane(channel, 2, 4, 4)
    dx, dy = picture_content.MOTION_X[channel], picture_content.MOTION_Y[channel]
    assert (newer[10:40, 10:40] == older[10 + dy:40 + dy, 10 + dx:40 + dx]).all()
