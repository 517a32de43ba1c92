import pytest

from fake import FakeTransport, TOOL_PHYS
from pdctl.device import Device, PdError

FRAMES = 3000


class Board:
    """Traffic of the bring-up sweep on the fake, passing at the given steps only."""

    def __init__(self, fake, passing, fault='parity'):
        self.fake = fake
        self.passing = set(passing)
        self.fault = fault
        self.steps = []

    def run_traffic(self, step):
        fake = self.fake
        assert fake.phase_target == step and fake.phase_reached == step, \
            f'traffic at step {step} before the phase reached it ({fake.phase_reached})'
        assert not fake.live, 'counters not cleared before the traffic'
        self.steps.append(step)
        tool = TOOL_PHYS[fake.variant][0]
        fake.add_counter('RX_FRAMES', 0, FRAMES)
        fake.add_counter('TX_FRAMES', tool, FRAMES)
        if step in self.passing:
            return 0
        if self.fault == 'parity':
            fake.add_counter('SRAM_PARITY_ERR', 0, 17)
        elif self.fault == 'frames':
            fake.add_counter('TX_FRAMES', tool, -2)
        elif self.fault == 'fcs':
            return 5
        return 0


def sweep(passing, variant='A', fault='parity'):
    fake = FakeTransport(variant)
    board = Board(fake, passing, fault)
    chosen = Device(fake).capture_sweep(board.run_traffic)
    return fake, board, chosen


@pytest.mark.parametrize('passing, expected', [
    ([2, 3, 4, 5], 4),
    ([1, 2, 3, 4], 3),
    ([4, 5, 6, 7], 5),
    ([3, 4, 5, 6], 4),
    ([0, 1, 2, 3, 4, 5, 6, 7], 4),
    ([5, 6, 7], 6),
    ([0, 1], 1),
    ([6, 7], 6),
    ([0], 0),
    ([1, 2, 3], 2),
])
@pytest.mark.parametrize('variant', ['A', 'B'])
def test_sweep_choice(passing, expected, variant):
    fake, board, chosen = sweep(passing, variant)
    assert chosen == expected
    assert fake.phase_target == expected
    assert sorted(board.steps) == list(range(8))


@pytest.mark.parametrize('fault', ['parity', 'frames', 'fcs'])
def test_sweep_each_criterion_fails_a_step(fault):
    fake, board, chosen = sweep([4, 5, 6, 7], fault=fault)
    assert chosen == 5


def test_sweep_fails_when_no_step_passes():
    with pytest.raises(PdError):
        sweep([])


@pytest.mark.parametrize('passing', [[1, 2, 5, 6], [0, 7], [2, 3, 4, 6]])
def test_sweep_fails_when_passing_steps_split(passing):
    with pytest.raises(PdError):
        sweep(passing)
