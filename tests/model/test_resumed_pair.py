# ============================================================================
# test_resumed_pair.py : model value of the bench's resumed pair check
# ============================================================================

from pathlib import Path
from types import SimpleNamespace

from model import caseio, phy, receiver

SYMBOL = phy.SYMBOL_CHIPS
CASES = Path(__file__).resolve().parents[1] / "cases"

# Layout of check_resumed_pair in the testbench, in sample words
FIRST_CHIP = 3 * SYMBOL
BLOCK_CHIPS = 44 * SYMBOL
EARLY = 143
LATE = EARLY + 11 * SYMBOL
SILENT = (FIRST_CHIP + BLOCK_CHIPS) // 5 + 1
LOUD = (FIRST_CHIP + 2 * BLOCK_CHIPS) // 5
BLOCK_3_END = (FIRST_CHIP + 4 * BLOCK_CHIPS) // 5 + 2
TRACKED = 42


def resumed_pair_words():
    words = caseio.read_memh(CASES / "carrier" / "samples.memh")
    laid = []
    for n in range(BLOCK_3_END):
        if n >= LOUD:
            word = words[n - LATE]
        elif n >= SILENT or n < EARLY:
            word = 0
        else:
            word = words[n - EARLY]
        word &= (1 << 30) - 1
        laid.append(word | (1 << 30) if n == 0 else word)
    return laid


def block_value(model, index):
    start, end, starts = model.block_span(FIRST_CHIP + index * BLOCK_CHIPS)
    model.accumulate(index % 2, start, end, starts)
    return model.full_pass(model.accumulators[index % 2])


def test_blocks_two_and_three_give_the_bench_update():
    model = receiver.Receiver(resumed_pair_words())
    passes = [block_value(model, index) for index in range(4)]
    assert passes[0][4] and passes[2][4] and passes[3][4]
    assert not passes[1][4]

    first = SimpleNamespace(value=passes[2][2])
    second = SimpleNamespace(value=passes[3][2], same=model.same_value)
    model.track(first, second, 0, model.carrier)
    assert model.carrier == TRACKED
