# ============================================================================
# __main__.py : figures that the testbench types in
# ============================================================================

import argparse
import zlib

from . import expect, lanes
from .frame import FrameSource, b1_byte, frame_length
from .scrambler import bip8, sequence


def grouped(words):
    return "_".join(f"{word:08X}" for word in words)


def figures(budget=None):
    budget = budget or expect.RELEASED
    lines = []
    scrambler = sequence(16)
    lines.append(("SCRAMBLER_BYTES_0_15", grouped(lanes.to_words(scrambler))))

    # Frame positions
    for row_len in (40, 1080):
        prefix = f"L{row_len}_"
        lines.append((prefix + "FRAME_BYTES", frame_length(row_len)))
        lines.append((prefix + "CYCLES_PER_FRAME", expect.cycles_per_frame(row_len)))
        lines.append((prefix + "WORDS_PER_LANE_FRAME", expect.words_per_lane_frame(row_len)))
        lines.append((prefix + "WORD_SOF", expect.WORD_SOF))
        lines.append((prefix + "WORD_J0", expect.WORD_J0))
        lines.append((prefix + "WORD_SCRAMBLE_RESET", expect.WORD_SCRAMBLE))
        lines.append((prefix + "WORD_FRAME_NUMBER", expect.WORD_FRAME_NUMBER))
        lines.append((prefix + "WORD_B1", expect.word_b1(row_len)))
        lines.append((prefix + "B1_LANE0_WORD", b1_byte(row_len) // 16 // 4))

    # Short frames 0 to 2
    source = FrameSource(40)
    for frame in range(3):
        line = source.line(frame)
        lines.append((f"L40_F{frame}_BIP8", f"{bip8(line):02X}"))
        lines.append((f"L40_F{frame}_CRC32", f"{zlib.crc32(line):08X}"))
        lines.append((f"L40_F{frame}_J0", f"{source.plain(frame)[1536]:02X}"))
        lines.append((f"L40_F{frame}_B1", f"{source.plain(frame)[b1_byte(40)]:02X}"))

    # Lane words 9L to 9L+3 of lanes 0 and 15
    start = expect.words_per_lane_frame(40)
    for lane in (0, 15):
        for delay in (0, 5, 31):
            words = [lanes.lane_word(source, lane, start + offset, delay) for offset in range(4)]
            lines.append((f"L40_F1_LANE{lane}_DELAY{delay}", grouped(words)))

    # Defects and deskew
    lines.append(("CORE_PERIOD_PS", expect.CORE_PERIOD_PS))
    lines.append(("LANE_PERIOD_PS", lanes.LANE_PERIOD_PS))
    lines.append(("LOF_TIME_CYCLES", expect.LOF_TIME_CYCLES))
    lines.append(("DESKEW_LIMIT_WORDS", budget.limit_words))
    lines.append(("DESKEW_LIMIT_UI", budget.limit_ui))
    lines.append(("SKEW_MAX_UI", budget.skew_ui))
    lines.append(("SKEW_ALARM_UI", (budget.limit_words + 3) * 32))
    lines.append(("DESKEW_DEPTH", budget.depth))
    lines.append(("DESKEW_ROWS_USED", budget.rows_used))
    lines.append(("DESKEW_WINDOW_CYCLES", budget.window_cycles))
    lines.append(("DESKEW_EARLY_WAIT_CYCLES", budget.early_wait_cycles))
    lines.append(("IDLE_WORD", f"{lanes.IDLE_WORD:08X}"))
    return lines


def main():
    parser = argparse.ArgumentParser(prog="python3 -m model")
    parser.add_argument("command", choices=["figures"])
    parser.add_argument("--skew-ui", type=int, default=expect.RELEASED.skew_ui,
                        help="skew budget in UI (1280 for bfrm_top, 2560 for bfrm_top_deep)")
    parser.add_argument("--depth", type=int, default=expect.RELEASED.depth,
                        help="deskew SRAM depth (64 or 128)")
    args = parser.parse_args()
    for name, value in figures(expect.DeskewBudget(args.skew_ui, args.depth)):
        print(name, value)


if __name__ == "__main__":
    main()
