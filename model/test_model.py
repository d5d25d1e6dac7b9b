from pathlib import Path

import numpy as np
import pytest

from model import ror_model as rm

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"

# first ten chips in octal, IS-GPS-200 table 3-Ia
FIRST_CHIPS = [
    0o1440, 0o1620, 0o1710, 0o1744, 0o1133, 0o1455, 0o1131, 0o1454,
    0o1626, 0o1504, 0o1642, 0o1750, 0o1764, 0o1772, 0o1775, 0o1776,
    0o1156, 0o1467, 0o1633, 0o1715, 0o1746, 0o1763, 0o1063, 0o1706,
    0o1743, 0o1761, 0o1770, 0o1774, 0o1127, 0o1453, 0o1625, 0o1712,
]


# C/A code

@pytest.mark.parametrize("prn", range(1, 33))
def test_first_chips(prn):
    assert rm.first_chips_octal(prn) == FIRST_CHIPS[prn - 1]


def test_prn1_first_chips_as_bits():
    assert "".join(str(int(bit)) for bit in rm.ca_code(1)[:10]) == "1100100000"


@pytest.mark.parametrize("prn", [1, 7, 19, 32])
def test_code_balance(prn):
    assert int(rm.ca_code(prn).sum()) == 512


# per-sample reference of the clk_smp side

def scalar_channel(prn, start, rates, samples_i, samples_q, end, writes, switch_after):
    """Literal per-sample reading of the channel: returns the list of dumps."""
    code = rm.ca_code(prn)
    carrier, code_rate, open_rate = rates
    pending = {}
    theta_closed = theta_open = 0
    chip = 0
    fraction = 0
    previous_bit, current_bit, next_bit = 0, int(code[0]), int(code[1])
    sums = [0] * 8
    dumps = []
    dump_index = 0
    load_at = None
    captured = (0, carrier)
    handover = None
    epoch_next = False

    for index in range(start, end):
        if epoch_next:
            epoch_next = False
            dump = rm.Dump(dump_index, index, *[rm.to_signed(value, 24) for value in sums])
            if handover:
                dump.handover = True
                dump.handover_index, dump.handover_phase, dump.handover_step = handover
                handover = None
            dumps.append(dump)
            sums = [0] * 8
            carrier = pending.pop("carrier", carrier)
            code_rate = pending.pop("code", code_rate)
            open_rate = pending.pop("open", open_rate)
            captured = (theta_closed, carrier)
            pending.update(writes.get(dump_index, {}))
            if dump_index == switch_after:
                load_at = index + 32
            dump_index += 1

        if index == load_at:
            loaded = (captured[0] + 32 * captured[1]) & rm.MASK32
            handover = (load_at - 32, loaded, (loaded - theta_open) & rm.MASK32)
            theta_open = loaded

        upper = fraction >> 31
        early = next_bit if upper else current_bit
        late = current_bit if upper else previous_bit
        chips = [1 - 2 * early, 1 - 2 * current_bit, 1 - 2 * late, 1 - 2 * current_bit]
        value_i = int(samples_i[index])
        value_q = int(samples_q[index])
        wiped = []
        for theta in (theta_closed, theta_open):
            sector = theta >> 29
            cosine = int(rm.COS_TABLE[sector])
            sine = int(rm.SIN_TABLE[sector])
            wiped.append((value_i * cosine + value_q * sine, value_q * cosine - value_i * sine))
        for slot in range(3):
            sums[2 * slot] += chips[slot] * wiped[0][0]
            sums[2 * slot + 1] += chips[slot] * wiped[0][1]
        sums[6] += chips[3] * wiped[1][0]
        sums[7] += chips[3] * wiped[1][1]

        theta_closed = (theta_closed + carrier) & rm.MASK32
        theta_open = (theta_open + open_rate) & rm.MASK32
        fraction += code_rate
        if fraction >> 32:
            fraction &= rm.MASK32
            chip += 1
            if chip == rm.CODE_LENGTH:
                chip = 0
                epoch_next = True
            previous_bit, current_bit = current_bit, next_bit
            next_bit = int(code[(chip + 1) % rm.CODE_LENGTH])
    return dumps


def vector_channel(prn, start, rates, samples_i, samples_q, end, writes, switch_after):
    smp = rm.SampleChannel(prn, start, *rates)
    dumps = []

    def on_dump(dump):
        dumps.append(dump)
        for name, value in writes.get(dump.index, {}).items():
            smp.write_rate(name, value)
        if dump.index == switch_after:
            smp.request_switch()

    smp.run(samples_i, samples_q, end, on_dump)
    return dumps, smp


def random_samples(count, seed):
    rng = np.random.default_rng(seed)
    return rng.integers(-8, 8, count), rng.integers(-8, 8, count)


def dump_fields(dump):
    return (dump.index, dump.epoch, dump.early_i, dump.early_q, dump.prompt_i, dump.prompt_q,
            dump.late_i, dump.late_q, dump.open_i, dump.open_q, dump.handover,
            dump.handover_index, dump.handover_phase, dump.handover_step)


def test_channel_matches_per_sample_reading():
    samples_i, samples_q = random_samples(20000, 11)
    rates = (0x0123_4567, 0x4000_1234, 0xFEDC_BA98)
    writes = {
        0: {"carrier": 0x0200_0001, "code": 0x3FFF_0F00},
        1: {"open": 0x0000_5555, "code": 0x4000_7777},
    }
    arguments = (9, 300, rates, samples_i, samples_q, 20000, writes, 1)
    reference = scalar_channel(*arguments)
    model, _ = vector_channel(*arguments)
    assert len(reference) == 4
    assert [dump_fields(dump) for dump in model] == [dump_fields(dump) for dump in reference]
    assert model[2].handover and not model[1].handover and not model[3].handover


def test_late_replica_reads_zero_bit_after_start():
    # a constant sample makes the late correlator count the chips it sees
    count = 5000
    samples_i = np.ones(count, dtype=np.int64)
    samples_q = np.zeros(count, dtype=np.int64)
    rates = (0, 1 << 30, 0)
    # PRN 6 ends on chip bit 1, so c(1022) and the start value differ
    reference = scalar_channel(6, 0, rates, samples_i, samples_q, count, {}, None)
    model, _ = vector_channel(6, 0, rates, samples_i, samples_q, count, {}, None)
    code = 1 - 2 * rm.ca_code(6)
    assert code[1022] == -1
    # late: two samples of c(k-1) then two of c(k) per chip, c(-1) read as bit 0 at the start
    late = 2 * 1 + 2 * code[0] + sum(2 * code[k - 1] + 2 * code[k] for k in range(1, 1023))
    assert model[0].late_i == reference[0].late_i == 2 * late
    assert model[0].prompt_i == 4 * 2 * int(code.sum())


# dump boundaries and rates

def test_dump_boundaries_at_four_samples_a_chip():
    samples_i, samples_q = random_samples(30000, 3)
    dumps, smp = vector_channel(1, 1000, (0, 1 << 30, 0), samples_i, samples_q, 30000, {}, None)
    assert [dump.epoch for dump in dumps] == [1000 + 4092 * (d + 1) for d in range(len(dumps))]
    assert [dump.index for dump in dumps] == list(range(len(dumps)))


def test_dump_boundary_with_slow_code_rate():
    samples_i, samples_q = random_samples(10000, 4)
    dumps, _ = vector_channel(1, 0, (0, (1 << 30) - 1, 0), samples_i, samples_q, 10000, {}, None)
    assert dumps[0].epoch == 4093


def test_rate_takes_effect_at_next_epoch():
    samples_i, samples_q = random_samples(20000, 5)
    writes = {0: {"carrier": 777}}
    dumps, smp = vector_channel(1, 0, (100, 1 << 30, 0), samples_i, samples_q, 20000, writes, None)
    # trace rows: dump, epoch, closed phase, open phase, carrier, code, open rate from that epoch
    assert smp.trace[0][4] == 100
    assert smp.trace[1][4] == 777
    assert smp.trace[1][2] == (100 * 4092 * 2) & rm.MASK32


def test_handover_load_equals_closed_loop_phase():
    samples_i, samples_q = random_samples(20000, 6)
    rates = (0x1234_5678, 1 << 30, 0x0765_4321)
    dumps, smp = vector_channel(1, 0, rates, samples_i, samples_q, 20000, {}, 0)
    loaded = dumps[1]
    epoch = dumps[0].epoch
    assert loaded.handover_index == epoch
    theta_closed = (rates[0] * (epoch + 32)) & rm.MASK32
    assert loaded.handover_phase == theta_closed
    replaced = (rates[2] * (epoch + 32)) & rm.MASK32
    assert loaded.handover_step == (theta_closed - replaced) & rm.MASK32
    # open-loop phase at the next epoch continues from the loaded phase
    assert smp.trace[1][3] == (theta_closed + rates[2] * (dumps[1].epoch - epoch - 32)) & rm.MASK32


# restarts and stops

DUMP_SAMPLES = 4092
RESTART_RATES = (0x0123_4567, 1 << 30, 0x0120_0000)


def commanded_channel(commands, end, samples, switch_after=None):
    smp = rm.SampleChannel(1, 3000, *RESTART_RATES, commands=commands)
    dumps = []

    def on_dump(dump):
        dumps.append(dump)
        if len(dumps) - 1 == switch_after:
            smp.request_switch()

    smp.run(*samples, end, on_dump)
    return dumps, smp


@pytest.mark.parametrize("offset", [-1, 0, 1, 2])
def test_restart_near_an_epoch(offset):
    epoch = 3000 + 3 * DUMP_SAMPLES
    restart = epoch + offset
    end = restart + 2 * DUMP_SAMPLES + 100
    samples = random_samples(end, 8)
    dumps, _ = commanded_channel([("start", restart)], end, samples)
    whole, _ = commanded_channel([], end, samples)
    fresh = rm.SampleChannel(1, restart, *RESTART_RATES)
    new_run = []
    fresh.run(*samples, end, new_run.append)

    # the integration that ended with the sample before the restart is dumped, also at S = E
    kept = 3 if offset >= 0 else 2
    assert [dump.epoch for dump in dumps[:kept]] == [3000 + DUMP_SAMPLES * (d + 1) for d in range(kept)]
    assert [dump_fields(dump) for dump in dumps[:kept]] == [dump_fields(dump) for dump in whole[:kept]]
    assert [dump_fields(dump) for dump in dumps[kept:]] == [dump_fields(dump) for dump in new_run]
    assert [dump.epoch for dump in dumps[kept:]] == [restart + DUMP_SAMPLES, restart + 2 * DUMP_SAMPLES]
    assert [dump.first for dump in dumps] == [True] + [False] * (kept - 1) + [True, False]


def restart_after_loss(offset):
    """Channel 0 on zero samples with LOSS_COUNT and REACQ_COUNT 1. Dump 0 declares a loss and
    dump 1 the reacquisition, POWER_MIN 1 from dump 3 on makes dump 3 at epoch E declare the
    next loss, and the channel is started again at E + offset."""
    epoch = 3000 + 4 * DUMP_SAMPLES
    restart = epoch + offset
    config = rm.ChannelConfig(channel=0, prn=1, start=3000, carrier_rate=RESTART_RATES[0],
                              open_rate=RESTART_RATES[2], loop_ctrl=0, loss_count=1,
                              reacq_count=1, pli_shift=2, power_min=0, pre_window=4,
                              post_window=0, commands=[("start", restart)])
    smp = rm.SampleChannel(config.prn, config.start, config.carrier_rate, config.code_rate,
                           config.open_rate, config.commands)
    core = rm.ChannelCore(config, rm.Hub(rm.Gains()), smp)

    def on_dump(dump):
        core.on_dump(dump)
        if len(core.trace) == 3:
            core.lock.power_min = 1

    end = restart + 2 * DUMP_SAMPLES + 100
    zeros = np.zeros(end, dtype=np.int64)
    smp.run(zeros, zeros, end, on_dump)
    assert [entry["decision"] for entry in core.trace] == ["loss", "reacquired", None, "loss", None, None]
    assert core.trace[3]["epoch"] == epoch
    return core, smp, epoch, restart


def test_restart_loads_a_waiting_switch_command():
    core, smp, _, restart = restart_after_loss(20)
    open_rate = RESTART_RATES[2]

    # loaded at S + 32 with theta_cl(S) + 32 x CARRIER_RATE, theta_cl(S) being 0
    assert core.read(rm.REG_HANDOVER_INDEX) == restart
    assert core.read(rm.REG_HANDOVER_PHASE) == 0x2468_ACE0
    assert core.read(rm.REG_HANDOVER_STEP) == (0x2468_ACE0 - 32 * open_rate) & rm.MASK32
    assert smp.trace[4][3] == (0x2468_ACE0 + (DUMP_SAMPLES - 32) * open_rate) & rm.MASK32

    # the switch entry stands ahead of the first record of the new run
    assert core.recorder.records[-3:] == [
        [rm.record_header(0, rm.REC_SWITCH_OPEN, 0, 0), restart, 0x2468_ACE0, 0x0068_ACE0],
        [rm.record_header(0, rm.REC_OPEN, 0, 0), 0],
        [rm.record_header(0, rm.REC_OPEN, 0, 1), 0],
    ]


def test_restart_keeps_the_handover_flag():
    core, _, epoch, restart = restart_after_loss(40)
    carrier, _, open_rate = RESTART_RATES
    loaded = (epoch - 3000 + 32) * carrier & rm.MASK32
    first_loaded = (DUMP_SAMPLES + 32) * carrier
    replaced = (first_loaded + (epoch - 3000 - DUMP_SAMPLES) * open_rate) & rm.MASK32
    step = (loaded - replaced) & rm.MASK32

    # the load at E + 32 goes out with the first dump of the new run
    assert core.handover == (epoch, loaded, step)
    assert core.trace[4]["epoch"] == restart + DUMP_SAMPLES
    assert core.recorder.records[-3:] == [
        [rm.record_header(0, rm.REC_SWITCH_OPEN, 0, 0), epoch, loaded, step],
        [rm.record_header(0, rm.REC_OPEN, 0, 0), 0],
        [rm.record_header(0, rm.REC_OPEN, 0, 1), 0],
    ]


@pytest.mark.parametrize("offset", [0, 10])
def test_stop_drops_a_waiting_switch_command(offset):
    epoch = 3000 + 3 * DUMP_SAMPLES
    restart = epoch + 1000
    end = restart + 2 * DUMP_SAMPLES + 100
    samples = random_samples(end, 9)

    # a stop at the epoch sample or after it still dumps the integration before it
    dumps, _ = commanded_channel([("stop", epoch + offset)], end, samples, switch_after=2)
    assert [dump.epoch for dump in dumps] == [3000 + DUMP_SAMPLES * (d + 1) for d in range(3)]

    dumps, _ = commanded_channel([("stop", epoch + offset), ("start", restart)], end, samples, switch_after=2)
    assert [dump.epoch for dump in dumps[3:]] == [restart + DUMP_SAMPLES, restart + 2 * DUMP_SAMPLES]
    assert not any(dump.handover for dump in dumps)

    # without the stop the command loads at E + 32 and the new run carries the flag
    dumps, _ = commanded_channel([("start", restart)], end, samples, switch_after=2)
    assert dumps[3].handover and dumps[3].handover_index == epoch


# rounding and formats

@pytest.mark.parametrize("value, expected", [
    (0, 0), (127, 0), (128, 1), (-127, 0), (-128, -1), (384, 2), (-384, -2),
    ((1 << 23) - 1, 32767), (-(1 << 23), -32764), (-32764 * 256, -32764), (-32765 * 256, -32764),
])
def test_record_rounding(value, expected):
    assert rm.record_half(value) == expected


@pytest.mark.parametrize("value, expected", [
    (128, 1), (-128, -1), ((1 << 23) - 1, 32767), (-(1 << 23), -32767), (-32766 * 256, -32766),
])
def test_lock_rounding(value, expected):
    assert rm.lock_half(value) == expected


def test_record_words():
    assert rm.iq_word(-2, 3) == 0xFFFE0003
    assert rm.record_header(11, rm.REC_SWITCH_OPEN, 0x1FF, 0x12345) == 0xB8FF2345


# discriminators and loop engine

def test_discriminators():
    assert rm.pll_error(1000, 1000) == 16384
    assert rm.pll_error(0, 1000) == 32767
    assert rm.pll_error(0, -1000) == -32768
    assert rm.pll_error(0, 0) == 0
    assert rm.pll_error(-1000, 500) == -10922
    assert rm.pll_error(1000, -500) == -10922
    assert rm.dll_error(300, 0, 100, 0) == 16384
    assert rm.dll_error(0, 0, 0, 0) == 0
    assert rm.dll_error(0, 0, 5, 0) == -32768


class FakeSampleSide:
    def __init__(self):
        self.writes = []
        self.switches = 0

    def write_rate(self, name, value):
        self.writes.append((name, value))

    def request_switch(self):
        self.switches += 1


def make_dump(index, prompt=(0, 0), open_iq=(0, 0), epoch=None, handover=None):
    dump = rm.Dump(index, epoch if epoch is not None else 1000 * (index + 1),
                   0, 0, prompt[0], prompt[1], 0, 0, open_iq[0], open_iq[1],
                   first=index == 0)
    if handover:
        dump.handover = True
        dump.handover_index, dump.handover_phase, dump.handover_step = handover
    return dump


def test_integrator_rules():
    gains = rm.Gains(kp=3, kp_shift=1, ki=5, ki_shift=2)
    engine = rm.LoopEngine(gains)
    registers = {rm.REG_CARRIER_RATE: 1000, rm.REG_OPEN_RATE: 50000,
                 rm.REG_LOOP_CTRL: 1, rm.REG_CODE_NOMINAL: 1 << 30}

    writes = engine.update(make_dump(0, (1000, 500)), registers, False)
    assert engine.integrator == 1000 + 13652
    assert writes == {rm.REG_CARRIER_RATE: 1000 + 13652 + 16383}

    writes = engine.update(make_dump(1, (-1000, 500)), registers, False)
    assert engine.integrator == 1000 + 13652 - 13653
    assert writes[rm.REG_CARRIER_RATE] == (999 - 16383) & rm.MASK32

    # switch to open loop clears, and the model rate is added to the output
    writes = engine.update(make_dump(2, (1000, 500)), registers, True)
    assert engine.integrator == 13652
    assert writes[rm.REG_CARRIER_RATE] == 13652 + 16383 + 50000

    writes = engine.update(make_dump(3, (1000, 0)), registers, True)
    assert writes[rm.REG_CARRIER_RATE] == 13652 + 50000

    # switch back: the model rate moves into the integrator, so the rate holds
    writes = engine.update(make_dump(4, (1000, 0)), registers, False)
    assert engine.integrator == 13652 + 50000
    assert writes[rm.REG_CARRIER_RATE] == 13652 + 50000


@pytest.mark.parametrize("loss_count, restart", [(1, None), (2, 3000 + DUMP_SAMPLES + 100)])
def test_switch_at_first_dump_clears_integrator(loss_count, restart):
    # every dump fails, so the first dump after the start or the restart declares the loss
    gains = rm.Gains(kp=0x1234, kp_shift=8, ki=0x4321, ki_shift=10)
    config = rm.ChannelConfig(channel=0, prn=1, start=3000, carrier_rate=0x0123_4567,
                              open_rate=0x00A0_0000, loop_ctrl=1, loss_count=loss_count,
                              reacq_count=1, power_min=1, pre_window=4, post_window=0)
    if restart:
        config.commands = [("start", restart)]
    end = 3000 + 3 * DUMP_SAMPLES + 200
    zeros = np.zeros(end, dtype=np.int64)
    _, cores = rm.run([config], gains, zeros, zeros, end)
    trace = cores[0].trace
    deciding = trace[0] if restart is None else trace[1]
    assert deciding["dump"] == 0 and deciding["decision"] == "loss" and deciding["pll_error"] == 0
    assert deciding["carrier_rate"] == 0x00A0_0000
    assert cores[0].engine.integrator == 0


def test_code_loop_and_disabled_loops():
    engine = rm.LoopEngine(rm.Gains(kc=5, kc_shift=1))
    dump = make_dump(3)
    dump.early_i, dump.late_i = 300, 100
    registers = {rm.REG_CARRIER_RATE: 0, rm.REG_OPEN_RATE: 0,
                 rm.REG_LOOP_CTRL: 2, rm.REG_CODE_NOMINAL: 1 << 30}
    assert engine.update(dump, registers, False) == {rm.REG_CODE_RATE: (1 << 30) + 40960}
    registers[rm.REG_LOOP_CTRL] = 0
    assert engine.update(dump, registers, False) == {}


# model evaluator

def test_forward_differences():
    half = rm.ModelHalf(start=5, length=100, rate=0xFFFF_FF00, step=0x90, step2=0xFFFF_FFFF)
    for offset in range(60):
        closed_form = half.rate + offset * half.step + offset * (offset - 1) // 2 * -1
        assert half.rate_at(5 + offset) == closed_form & rm.MASK32


def test_evaluator_halves():
    hub = rm.Hub(rm.Gains())
    first = rm.ModelHalf(start=5, length=3, rate=1000, step=10, step2=1)
    second = rm.ModelHalf(start=8, length=2, rate=5000, step=-20, step2=0)
    config = rm.ChannelConfig(channel=2, prn=1, start=0, carrier_rate=0, halves=[first, second])
    hub.load_halves(config)
    evaluator = rm.ModelEvaluator(hub, 2)
    rates = [evaluator.handle(dump) for dump in range(10)]
    assert rates == [None, None, None, 1000, 1010, 1021, 5000, 4980, None, None]
    assert hub.model_valid == 1 << 5
    assert hub.model_active == 1 << 5


def test_evaluator_keeps_its_copy():
    hub = rm.Hub(rm.Gains())
    config = rm.ChannelConfig(channel=0, prn=1, start=0, carrier_rate=0,
                              halves=[rm.ModelHalf(2, 4, 100, 1, 0), None])
    hub.load_halves(config)
    evaluator = rm.ModelEvaluator(hub, 0)
    assert evaluator.handle(0) == 100
    hub.model_sram[1] = 999
    assert evaluator.handle(1) == 101


# lock detector, ring control and recorder

def test_lock_detector_run_counts():
    config = rm.ChannelConfig(channel=0, prn=1, start=0, carrier_rate=0,
                              loss_count=2, reacq_count=2, power_min=1)
    lock = rm.LockDetector(config)
    strong = 100 * 256
    assert lock.update(strong, 0, False) is None and not lock.passed
    assert lock.update(strong, 0, False) is None and lock.passed
    assert lock.nbp == 40000 and lock.wbp == 20000
    assert lock.update(0, 0, False) is None and lock.failing == 1
    assert lock.update(0, 0, False) == "loss"
    assert (lock.failing, lock.passing) == (0, 0)
    # quadrature power fails the phase-lock indicator
    assert lock.update(strong, strong, True) is None
    assert lock.update(strong, strong, True) is None and not lock.passed


def test_switch_sequence_on_the_stream():
    hub = rm.Hub(rm.Gains())
    config = rm.ChannelConfig(channel=2, prn=1, start=0, carrier_rate=0, loop_ctrl=0,
                              loss_count=2, reacq_count=2, power_min=1,
                              pre_window=4, post_window=2)
    smp = FakeSampleSide()
    core = rm.ChannelCore(config, hub, smp)
    strong = (100 * 256, 0)
    prompts = [strong] * 8 + [(0, 0)] * 3 + [strong] * 6
    for index, prompt in enumerate(prompts):
        handover = (9000, 0x1111, 0x2222) if index == 10 else None
        core.on_dump(make_dump(index, prompt, (index * 256, -index * 256), handover=handover))

    def data(kind, index):
        return [rm.record_header(2, kind, 0, index), rm.iq_word(index, -index)]

    expected = [data(rm.REC_CLOSED, index) for index in range(6, 10)]
    expected.append([rm.record_header(2, rm.REC_SWITCH_OPEN, 0, 10), 9000, 0x1111, 0x2222])
    expected += [data(rm.REC_OPEN, index) for index in range(10, 14)]
    expected.append([rm.record_header(2, rm.REC_SWITCH_CLOSED, 0, 14), 14000, 0, 0])
    expected += [data(rm.REC_CLOSED, index) for index in (14, 15)]
    assert core.recorder.records == expected
    assert smp.switches == 1
    assert core.ring.mode == rm.RING_HISTORY
    assert core.read(rm.REG_RING_STATUS) == 0


def test_drops_and_index_marker():
    ring = rm.Ring(pre_window=0, post_window=0)
    ring.switch_open(0)
    assert ring.words == [rm.MARK_INDEX_CLOSED << 16 | 1]
    ring.words = []
    for index in range(1, 259):
        ring.write_record(index, index, True)
    assert len(ring.words) == 256 and ring.dropped == 2 and ring.marker_needed
    recorder = rm.Recorder(4)
    recorder.drain(ring)
    ring.write_record(0xABCD, 259, True)
    assert ring.words == [rm.MARK_INDEX_OPEN << 16 | 259, 0xABCD]
    recorder.drain(ring)
    assert recorder.records[-1] == [rm.record_header(4, rm.REC_OPEN, 2, 259), 0xABCD]


def test_lock_detector_first_dump_after_restart():
    config = rm.ChannelConfig(channel=0, prn=1, start=0, carrier_rate=0,
                              loss_count=2, reacq_count=2, power_min=1)
    lock = rm.LockDetector(config)
    strong = 100 * 256
    lock.update(strong, 0, False)
    assert lock.update(strong, 0, False) is None and lock.passed
    assert lock.update(strong, 0, False, first=True) is None and not lock.passed
    assert (lock.nbp, lock.wbp, lock.failing) == (10000, 10000, 1)


def test_ring_after_restart():
    ring = rm.Ring(pre_window=4, post_window=0)
    for index in range(3):
        ring.write_record(index, index, False, first=index == 0)

    # history is emptied by the first dump of the new run
    ring.write_record(100, 0, False, first=True)
    assert ring.words == [100]

    # in a drain mode the new run's indices get a marker
    ring.switch_open(0)
    ring.write_record(101, 1, True)
    ring.write_record(102, 0, True, first=True)
    assert ring.words == [rm.MARK_INDEX_CLOSED << 16 | 0, 100, 101, rm.MARK_INDEX_OPEN << 16 | 0, 102]


@pytest.mark.parametrize("mode", [rm.RING_HISTORY, rm.RING_OPEN_DRAIN, rm.RING_POST_DRAIN])
def test_axi_read_of_ring_pop_takes_nothing(mode):
    config = rm.ChannelConfig(channel=5, prn=1, start=0, carrier_rate=0)
    core = rm.ChannelCore(config, rm.Hub(rm.Gains()), FakeSampleSide())
    core.last = make_dump(39)
    core.ring.mode = mode
    entry = [rm.MARK_SWITCH_OPEN << 16 | 40, 9000, 0x1111, 0x2222]
    core.ring.words = entry + [rm.iq_word(3, -3)]
    status = core.read(rm.REG_RING_STATUS)
    waiting = list(core.ring.words)

    for _ in range(3):
        assert core.read(rm.REG_RING_POP) == 0
        assert core.read(rm.REG_RING_STATUS) == status
        assert core.ring.words == waiting
    assert core.read(0x38) == 0

    # the recorder takes the whole entry and the record behind it
    core.recorder.drain(core.ring)
    assert core.recorder.records == [
        [rm.record_header(5, rm.REC_SWITCH_OPEN, 0, 40), 9000, 0x1111, 0x2222],
        [rm.record_header(5, rm.REC_OPEN, 0, 40), rm.iq_word(3, -3)],
    ]


# AXI4-Lite turns

def test_axi_reads_and_writes_take_turns():
    reads = [f"read {n}" for n in range(5)]
    writes = [f"write {n}" for n in range(3)]
    order = rm.axi_service_order(reads, writes)
    assert [kind for kind, _ in order] == ["read", "write"] * 3 + ["read", "read"]
    assert [name for kind, name in order if kind == "read"] == reads
    assert [name for kind, name in order if kind == "write"] == writes

    # a request is accepted once the one before it of its own kind is served
    for position, (kind, _) in enumerate(order):
        accepted = max((before for before in range(position) if order[before][0] == kind), default=-1)
        others = [order[between] for between in range(accepted + 1, position)]
        assert len(others) <= 1, (order[position], others)

    assert rm.axi_service_order([], writes) == [("write", name) for name in writes]
    assert rm.axi_service_order(["read 0"], ["write 0"]) == [("read", "read 0"), ("write", "write 0")]


# vectors

@pytest.mark.parametrize("name", ["handover", "model_ramp", "return_off_model"])
def test_case_vectors_match_model(name):
    directory = CASES / name
    assert (directory / "expect.hex").is_file(), f"{directory} has no vectors"
    assert rm.case_differences(directory) == []
