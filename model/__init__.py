# ============================================================================
# __init__.py : reference model of Bathindar-FRM
# ============================================================================

from .scrambler import SCRAMBLE_START, sequence, scramble, descramble, bip8
from .frame import content, plain_frame, apply_errors, FrameSource, frame_length, b1_byte
from .lanes import interleave, deinterleave, to_words, lane_byte, lane_word, lane_edge_ps
from .expect import output_words, b1_check, b1_count, b1_counts, b1_errors, b1_errors_from_injection
from .sticky import LofSeen, LOF_SEEN_LATE_PS
