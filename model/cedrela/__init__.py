TAPS = 7
PROMPT_TAP = TAPS // 2
CHANNELS = 32
ANTENNAS = 4
BLOCK_SAMPLES = 16
CODE_WORDS = 128
RESULT_WORDS = 2 * TAPS + 1


class AmbiguousCase(Exception):
    """The program asks for an outcome that the documents leave open."""
