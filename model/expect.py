# ============================================================================
# expect.py : expected output words, B1 results and defect figures
# ============================================================================

from .frame import J0_BYTE, FRAME_NUMBER_BYTE, b1_byte, row_len_in_effect
from .lanes import WORD_BITS, to_words
from .scrambler import SCRAMBLE_START, bip8, descramble

CORE_PERIOD_PS     = 803.76
CORE_CLOCK_HZ      = 1_244_160_000
LOF_TIME_CYCLES    = 3_732_480
WORD_PHASE_UI      = WORD_BITS - 1
READ_MARGIN_ROWS   = 4
PIPELINE_ROWS      = 2
CYCLES_PER_WORD    = 16


class DeskewBudget:
    """Deskew figures derived from the skew budget in UI and the SRAM depth
    (specification, sections 5.1 and 16.1). Like the RTL's elaboration
    check, it refuses a depth below the rows that the budget uses."""

    def __init__(self, skew_ui=1280, depth=64):
        self.skew_ui = skew_ui
        self.depth = depth
        # Skew and word phase in whole lane words, and one for the
        # synchronizers and slots
        self.limit_words = -(-(skew_ui + WORD_PHASE_UI) // WORD_BITS) + 1
        self.rows_used = self.limit_words + READ_MARGIN_ROWS + PIPELINE_ROWS
        if depth < self.rows_used:
            raise ValueError(f"depth {depth} holds fewer than the {self.rows_used} rows "
                             f"of a {skew_ui} UI skew budget")
        self.rows_spare = depth - self.rows_used
        self.address_bits = (depth - 1).bit_length()
        self.limit_ui = self.limit_words * WORD_BITS
        # A late lane is judged half a lane word after its last word within
        # the limit
        self.window_cycles = CYCLES_PER_WORD * self.limit_words + CYCLES_PER_WORD // 2
        self.count_bits = self.window_cycles.bit_length()
        # An early lane waits in the SRAM by its skew, up to the limit
        self.early_wait_cycles = CYCLES_PER_WORD * self.limit_words


RELEASED = DeskewBudget(1280, 64)
DEEP = DeskewBudget(2560, 128)

DESKEW_LIMIT_WORDS = RELEASED.limit_words
DESKEW_LIMIT_UI    = RELEASED.limit_ui
SKEW_MAX_UI        = RELEASED.skew_ui
SKEW_ALARM_UI      = 45 * WORD_BITS
B1_ERRORS_MAX      = 0xFFFFFF

WORD_SOF           = 0
WORD_J0            = J0_BYTE // 4
WORD_SCRAMBLE      = SCRAMBLE_START // 4
WORD_FRAME_NUMBER  = FRAME_NUMBER_BYTE // 4


def cycles_per_frame(row_len):
    return 144 * row_len_in_effect(row_len)


def words_per_lane_frame(row_len):
    return 9 * row_len_in_effect(row_len)


def word_b1(row_len):
    return b1_byte(row_len) // 4


def lof_cycles(seconds):
    return round(seconds * CORE_CLOCK_HZ)


def output_words(source, frame, bypass=False):
    """pp_data words of one frame, word 0 with pp_sof and word 384 with pp_j0.

    The data is the frame as received, descrambled from byte 2,304 on
    unless `bypass` (DESCR_BYPASS) is set.
    """
    data = source.received(frame)
    if not bypass:
        data = descramble(data)
    return to_words(data)


def b1_check(source, frame):
    """B1 comparison made in `frame`: (BIP-8 of frame - 1, B1, differing bits).

    The BIP-8 is taken over frame - 1 as received and compared with the
    descrambled B1 byte of `frame`. The first frame gives no comparison.
    """
    if frame == source.first:
        return None
    expected = bip8(source.received(frame - 1))
    carried = descramble(source.received(frame))[b1_byte(source.row_len)]
    return expected, carried, bin(expected ^ carried).count("1")


def b1_count(differing, block=False):
    """Amount that one comparison with `differing` bits adds to B1_ERRORS.

    With B1_BLOCK at 1 a comparison with any differing bit is one errored
    block.
    """
    if block:
        return 1 if differing else 0
    return differing


def b1_counts(source, count, block=False):
    results = []
    for frame in range(source.first, source.first + count):
        check = b1_check(source, frame)
        results.append(None if check is None else b1_count(check[2], block))
    return results


def b1_errors(differing, block=False, start=0):
    """B1_ERRORS after the comparisons in `differing`, from `start`.

    `block` is the B1_BLOCK value of every comparison, or a sequence with
    one value per comparison. None stands for a frame with no comparison.
    """
    if isinstance(block, bool):
        block = [block] * len(differing)
    total = start
    for bits, mode in zip(differing, block, strict=True):
        if bits is not None:
            total = min(total + b1_count(bits, mode), B1_ERRORS_MAX)
    return total


def b1_errors_from_injection(errors, row_len, frame):
    """Differing bits of the comparison in `frame` from the injection alone.

    A flip of line bits in frame n changes the received BIP of frame n, and
    so the comparison made in frame n + 1. A flip in the B1 byte of frame n
    also reaches the descrambled B1 unchanged, and so the comparison made in
    frame n as well. Flips of one bit position in two bytes of a frame
    cancel in the BIP.
    """
    position = b1_byte(row_len)
    previous = 0
    carried = 0
    for (number, index), flips in errors.items():
        if number == frame - 1:
            previous ^= flips
        if number == frame and index == position:
            carried ^= flips
    return bin(previous ^ carried).count("1")
