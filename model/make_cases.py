"""Write the testbench vectors of tests/cases from the reference model."""

import argparse
import math
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

from model import ror_model as rm

SAMPLE_RATE = 81.84e6
UNITS_PER_HZ = 2 ** 32 / SAMPLE_RATE
DUMP_SAMPLES = 4092
CODE_RATE = 1 << 30

# reads after the run: the last dump must be at least this old, and the next
# one at least this far away, so that every read sees settled registers
SETTLE_SAMPLES = 1200
READ_WINDOW_SAMPLES = 2500

# loop gains of 0.30 (proportional) and 0.045 (integral) of the phase error
# in cycles per dump, which settle in about 16 dumps with the one-dump delay
# of a rate update; DLL gain 0.16 of the code error per dump
GAINS = rm.Gains(kp=49, kp_shift=5, ki=59, ki_shift=8, kc=5, kc_shift=1)

CHANNEL_READS = [
    rm.REG_STATUS, rm.REG_EPOCH_INDEX, rm.REG_COUNTS, rm.REG_LOCK_STATUS,
    rm.REG_PROMPT_I, rm.REG_PROMPT_Q, rm.REG_OPEN_I, rm.REG_OPEN_Q,
    rm.REG_NBP, rm.REG_WBP, rm.REG_CARRIER_RATE, rm.REG_CODE_RATE,
    rm.REG_OPEN_RATE, rm.REG_RING_STATUS,
]
HANDOVER_READS = [rm.REG_HANDOVER_INDEX, rm.REG_HANDOVER_PHASE, rm.REG_HANDOVER_STEP]


def hz(value):
    return int(round(value * UNITS_PER_HZ))


@dataclass
class Signal:
    prn: int
    start: int
    amplitude: list
    rate: object
    phase: float = 0.0
    code_offset: float = 0.0


@dataclass
class Case:
    name: str
    description: str
    seed: int
    noise: float
    dumps: int
    configs: list
    signals: list
    checks: object = None
    offsets: list = field(default_factory=list)


def carrier_phase(signal, count):
    """Integer carrier phase (cycles times 2^32) of a signal for samples 0..count-1."""
    rates = signal.rate(np.arange(count, dtype=np.int64))
    accumulated = np.concatenate(([0], np.cumsum(rates)[:-1]))
    offset = int(round(signal.phase * 2 ** 32))
    return (offset + accumulated - accumulated[signal.start]) & rm.MASK32


def make_samples(case, count):
    rng = np.random.default_rng(case.seed)
    index = np.arange(count, dtype=np.int64)
    total_i = rng.normal(0.0, case.noise, count)
    total_q = rng.normal(0.0, case.noise, count)
    for signal in case.signals:
        chips = rm.ca_code(signal.prn)
        chip_index = np.floor((index - signal.start) / 4 + signal.code_offset).astype(np.int64)
        chip_sign = 1 - 2 * chips[chip_index % rm.CODE_LENGTH]
        dumps = (index - signal.start) / DUMP_SAMPLES
        points, levels = zip(*signal.amplitude)
        amplitude = np.interp(dumps, points, levels)
        angle = 2 * math.pi * carrier_phase(signal, count) / 2 ** 32
        total_i += amplitude * chip_sign * np.cos(angle)
        total_q += amplitude * chip_sign * np.sin(angle)
    samples_i = np.clip(np.floor(total_i + 0.5), -8, 7).astype(np.int64)
    samples_q = np.clip(np.floor(total_q + 0.5), -8, 7).astype(np.int64)
    return samples_i, samples_q


def constant_rate(rate):
    return lambda index: np.full(index.shape, rate, dtype=np.int64)


def schedule_rate(start, before, rates):
    """Per-sample rate that holds rates[m] over integration m of a channel whose
    dumps are exactly DUMP_SAMPLES long, and the last rate afterwards."""
    table = np.array(rates, dtype=np.int64)

    def rate(index):
        integration = np.floor_divide(index - start, DUMP_SAMPLES)
        values = table[np.clip(integration, 0, len(table) - 1)]
        return np.where(integration < 0, before, values)

    return rate


def choose_end(cores, dumps):
    """Sample count after the last wanted dump, with settled reads for every channel."""
    low = max(core.trace[dumps - 1]["epoch"] for core in cores) + SETTLE_SAMPLES
    for end in range(low, low + DUMP_SAMPLES):
        fits = True
        for core in cores:
            epochs = [entry["epoch"] for entry in core.trace]
            before = [epoch for epoch in epochs if epoch < end]
            after = [epoch for epoch in epochs if epoch >= end]
            if end - before[-1] < SETTLE_SAMPLES or after[0] - end < READ_WINDOW_SAMPLES:
                fits = False
                break
        if fits:
            return end
    raise RuntimeError("no sample count leaves room for the reads")


def setup_writes(case):
    writes = [
        (rm.ADDR_PLL_KP, GAINS.kp | (GAINS.kp_shift << 16)),
        (rm.ADDR_PLL_KI, GAINS.ki | (GAINS.ki_shift << 16)),
        (rm.ADDR_DLL_KC, GAINS.kc | (GAINS.kc_shift << 16)),
    ]
    valid = 0
    for config in case.configs:
        for half, segment in enumerate(config.halves):
            if segment is None:
                continue
            for word, value in enumerate(segment.words()):
                writes.append((rm.model_word_address(config.channel, half, word), value))
            valid |= 1 << (2 * config.channel + half)
    if valid:
        writes.append((rm.ADDR_MODEL_VALID, valid))
    for config in case.configs:
        channel = config.channel
        writes += [
            (rm.channel_address(channel, rm.REG_CTRL), 1 | (config.prn << 8)),
            (rm.channel_address(channel, rm.REG_START_INDEX), config.start),
            (rm.channel_address(channel, rm.REG_CARRIER_RATE), config.carrier_rate),
            (rm.channel_address(channel, rm.REG_CODE_RATE), config.code_rate),
            (rm.channel_address(channel, rm.REG_OPEN_RATE), config.open_rate),
            (rm.channel_address(channel, rm.REG_CODE_NOMINAL), config.code_nominal),
            (rm.channel_address(channel, rm.REG_LOOP_CTRL), config.loop_ctrl),
            (rm.channel_address(channel, rm.REG_LOCK_CTRL),
             config.loss_count | (config.reacq_count << 8) | (config.pli_shift << 16)),
            (rm.channel_address(channel, rm.REG_POWER_MIN), config.power_min),
            (rm.channel_address(channel, rm.REG_WINDOWS),
             config.pre_window | (config.post_window << 8)),
        ]
    for config in case.configs:
        writes.append((rm.channel_address(config.channel, rm.REG_COMMAND), 1))
    return [(address, value & rm.MASK32) for address, value in writes]


def expected_reads(hub, cores):
    addresses = []
    for core in cores:
        words = list(CHANNEL_READS)
        if core.handover != (0, 0, 0):
            words += HANDOVER_READS
        addresses += [rm.channel_address(core.config.channel, word) for word in words]
    addresses += [rm.ADDR_MODEL_VALID, rm.ADDR_MODEL_ACTIVE, rm.ADDR_REC_LEVEL, rm.ADDR_REC_WORDS]
    return [(address, rm.read_register(hub, cores, address)) for address in addresses]


def phase_degrees(i_value, q_value):
    return math.degrees(math.atan2(q_value, i_value))


def print_trace(case, cores):
    for core, signal in zip(cores, case.signals):
        channel = core.config.channel
        print(f"{case.name} channel {channel} PRN {core.config.prn}")
        print("  dump  epoch    pass  loop  ring  phase_deg  open_deg  carrier_hz  code_off  decision")
        for entry in core.trace:
            epoch = entry["epoch"]
            signal_rate = int(signal.rate(np.array([epoch]))[0])
            carrier = rm.to_signed(entry["carrier_rate"] - signal_rate, 32) / UNITS_PER_HZ
            code = rm.to_signed(entry["code_rate"] - CODE_RATE, 32)
            print(f"  {entry['dump']:4d} {epoch:7d}  {int(entry['passed']):4d}"
                  f"  {'open' if entry['open_loop'] else 'cl':>4}  {entry['ring_mode']:4d}"
                  f"  {phase_degrees(*entry['prompt']):9.1f}  {phase_degrees(*entry['open']):8.1f}"
                  f"  {carrier:10.1f}  {code:8d}  {entry['decision'] or ''}")


def records_of(core):
    return core.recorder.records


def write_case(case, directory, samples_i, samples_q, end, hub, cores):
    directory.mkdir(parents=True, exist_ok=True)
    with open(directory / "setup.txt", "w") as handle:
        for address, value in setup_writes(case):
            handle.write(f"write {address:04x} {value:08x}\n")
    with open(directory / "samples.hex", "w") as handle:
        for value_i, value_q in zip(samples_i[:end], samples_q[:end]):
            handle.write(f"{((int(value_i) & 0xF) << 4) | (int(value_q) & 0xF):02x}\n")
    record_count = 0
    with open(directory / "expect.hex", "w") as handle:
        for core in cores:
            for record in records_of(core):
                record_count += 1
                for word in record:
                    handle.write(f"{word:08x}\n")
    with open(directory / "expect_reads.txt", "w") as handle:
        for address, value in expected_reads(hub, cores):
            handle.write(f"read {address:04x} {value:08x}\n")
    channels = " ".join(str(config.channel) for config in case.configs)
    with open(directory / "case.txt", "w") as handle:
        handle.write(f"samples {end}\n")
        handle.write(f"channels {channels}\n")
        handle.write(f"description {case.description}\n")
    return record_count


def build(case, directory=None, verbose=False):
    span = case.configs[0].start + (case.dumps + 2) * DUMP_SAMPLES
    samples_i, samples_q = make_samples(case, span)
    _, cores = rm.run(case.configs, GAINS, samples_i, samples_q, span)
    end = choose_end(cores, case.dumps)
    hub, cores = rm.run(case.configs, GAINS, samples_i, samples_q, end)
    if verbose:
        print_trace(case, cores)
    if case.checks:
        case.checks(case, cores)
    record_count = None
    if directory is not None:
        record_count = write_case(case, directory, samples_i, samples_q, end, hub, cores)
    return end, hub, cores, record_count


# checks

def switch_dumps(core):
    loss = [entry["dump"] for entry in core.trace if entry["decision"] == "loss"]
    back = [entry["dump"] for entry in core.trace if entry["decision"] == "reacquired"]
    return loss, back


def record_phase(word):
    value_i = rm.to_signed(word >> 16, 16)
    value_q = rm.to_signed(word, 16)
    return math.atan2(value_q, value_i) / (2 * math.pi)


def mean_phase(records):
    total = sum(complex(rm.to_signed(record[1] >> 16, 16), rm.to_signed(record[1], 16)) for record in records)
    return math.atan2(total.imag, total.real) / (2 * math.pi)


def cycle_difference(first, second):
    return (second - first + 0.5) % 1.0 - 0.5


def check_locked(core, dumps):
    errors = []
    for entry in core.trace[dumps[0]:dumps[1]]:
        assert entry["passed"], f"channel {core.config.channel} dump {entry['dump']} not locked"
        error = (phase_degrees(*entry["prompt"]) + 90) % 180 - 90
        assert abs(error) < 30, (core.config.channel, entry["dump"], error)
        errors.append(error)
    rms = math.sqrt(sum(error * error for error in errors) / len(errors))
    print(f"  channel {core.config.channel} locked over dumps {dumps[0]} to {dumps[1] - 1},"
          f" rms phase error {rms:.1f} degrees")


def check_handover(case, cores):
    fading = cores[1]
    loss, back = switch_dumps(fading)
    assert len(loss) == 1 and len(back) == 1, (loss, back)
    for core in (cores[0], cores[2]):
        assert switch_dumps(core) == ([], [])
        check_locked(core, (3, case.dumps))
    check_locked(fading, (3, loss[0] - 5))
    check_locked(fading, (back[0] + 1, case.dumps))

    step = fading.handover[2] / 2 ** 32
    assert abs(step - 0.5) < 0.1, step

    records = records_of(fading)
    kinds = [(record[0] >> 26) & 3 for record in records]
    switch = kinds.index(rm.REC_SWITCH_OPEN)
    before = mean_phase(records[switch - 3:switch])
    after = mean_phase(records[switch + 1:switch + 4])
    rebuilt = cycle_difference(before, after + step)
    print(f"handover: loss at dump {loss[0]}, back at dump {back[0]}, step {step:.4f} cycle,"
          f" rebuilt phase moves {rebuilt:+.4f} cycle across the load")
    assert abs(rebuilt) < 0.01


def check_model_ramp(case, cores):
    core = cores[0]
    loss, back = switch_dumps(core)
    assert loss == [2] and back == [], (loss, back)
    phases = [record_phase(entry) for entry in
              (record[1] for record in records_of(core) if (record[0] >> 26) & 3 == rm.REC_OPEN)]
    tail = phases[6:]
    spread = max(abs(cycle_difference(tail[0], phase)) for phase in tail)
    print(f"model_ramp: {len(phases)} open-loop records, phase spread after the fade {spread:.4f} cycle")
    assert spread < 0.03


def mean_carrier_hz(core, first):
    """Mean closed-loop NCO frequency from epoch `first` to the last epoch."""
    trace = core.smp.trace
    advance = 0
    for entry, following in zip(trace[first:], trace[first + 1:]):
        advance += rm.to_signed(entry[4], 32) * (following[1] - entry[1])
    return advance / (trace[-1][1] - trace[first][1]) / UNITS_PER_HZ


def check_return(case, cores):
    for core, offset in zip(cores, case.offsets):
        loss, back = switch_dumps(core)
        assert len(loss) == 1 and len(back) == 1, (core.config.channel, loss, back)
        trace = core.trace
        jump = rm.to_signed(trace[back[0]]["carrier_rate"] - trace[back[0] - 1]["carrier_rate"], 32)
        mean = mean_carrier_hz(core, case.dumps - 12) - rm.to_signed(core.config.open_rate, 32) / UNITS_PER_HZ
        print(f"return_off_model channel {core.config.channel}: loss {loss[0]}, back {back[0]},"
              f" rate change at the switch back {jump / UNITS_PER_HZ:+.1f} Hz,"
              f" mean NCO frequency over the last 12 dumps {mean:+.1f} Hz from the model")
        assert abs(jump) < hz(500)
        assert abs(mean - offset) < 40
        check_locked(core, (back[0] + 1, case.dumps))


# cases

def handover_case():
    fading_rate = hz(421300.0)
    fading_start = 6120
    segment = rm.ModelHalf(start=2, length=1000, rate=fading_rate, step=0, step2=0)
    configs = [
        rm.ChannelConfig(channel=0, prn=12, start=6000, carrier_rate=hz(-305100.0 + 15),
                         open_rate=hz(-305100.0), loss_count=3, reacq_count=3,
                         power_min=500, pre_window=8, post_window=8),
        # open-loop rate 0.5 cycle ahead over the first two dumps, then the model
        rm.ChannelConfig(channel=3, prn=5, start=fading_start, carrier_rate=fading_rate - hz(25),
                         open_rate=fading_rate + round(2 ** 31 / (2 * DUMP_SAMPLES)),
                         loss_count=3, reacq_count=3, power_min=5000,
                         pre_window=8, post_window=8, halves=[segment, None]),
        rm.ChannelConfig(channel=6, prn=23, start=6240, carrier_rate=hz(612700.0 + 30),
                         open_rate=hz(612700.0), loss_count=3, reacq_count=3,
                         power_min=500, pre_window=8, post_window=8),
    ]
    signals = [
        steady_signal(12, 6000, [(0, 1.0)], hz(-305100.0), 0.05, 0.10),
        steady_signal(5, fading_start,
                      [(0, 2.0), (12, 2.0), (14, 1.0), (20, 1.0), (23, 0.0), (28, 0.0), (30, 2.0)],
                      fading_rate, 0.03, 0.15),
        steady_signal(23, 6240, [(0, 1.0)], hz(612700.0), -0.04, -0.12),
    ]
    return Case(
        name="handover",
        description="three channels, channel 3 fades, loses lock, hands over with a half-cycle"
                    " phase step, drains and reacquires",
        seed=1, noise=1.2, dumps=42, configs=configs, signals=signals, checks=check_handover)


def steady_signal(prn, start, amplitude, rate, phase, code_offset):
    return Signal(prn=prn, start=start, amplitude=amplitude, rate=constant_rate(rate),
                  phase=phase, code_offset=code_offset)


def model_ramp_case():
    start = 5300
    before = hz(250000.0)
    first = rm.ModelHalf(start=4, length=16, rate=hz(251000.0), step=hz(15.0), step2=hz(0.5))
    continued = first.rate_at(20)
    # the second half runs past dump index 255, where the evaluator's target needs bit 8
    second = rm.ModelHalf(start=20, length=240, rate=continued + hz(50.0), step=hz(-10.0), step2=hz(-1.0))
    rates = [before] * 4
    rates += [first.rate_at(index) for index in range(4, 20)]
    rates += [second.rate_at(index) for index in range(20, 260)]
    configs = [
        rm.ChannelConfig(channel=5, prn=31, start=start, carrier_rate=before, open_rate=before,
                         loop_ctrl=1, loss_count=3, reacq_count=255, power_min=2000,
                         pre_window=8, post_window=8, halves=[first, second]),
    ]
    signals = [
        Signal(prn=31, start=start, amplitude=[(0, 0.0), (5, 0.0), (7, 1.5)],
               rate=schedule_rate(start, before, rates), phase=0.2),
    ]
    return Case(
        name="model_ramp",
        description="channel 5 enters open loop after a fade from the start, and its open-loop"
                    " rate follows two model halves with rate steps and steps of the step,"
                    " the second up to dump index 259",
        seed=2, noise=1.2, dumps=262, configs=configs, signals=signals, checks=check_model_ramp)


def return_case():
    configs = []
    signals = []
    offsets = []
    for channel, prn, start, model_hz, offset_hz, phase in (
            (1, 9, 6050, 380200.0, 10.0, 0.02), (4, 17, 6230, -455900.0, 200.0, -0.05)):
        model_rate = hz(model_hz)
        return_rate = model_rate + hz(offset_hz)

        def rate(index, start=start, model_rate=model_rate, return_rate=return_rate):
            return np.where(index < start + 14 * DUMP_SAMPLES, model_rate, return_rate)

        configs.append(rm.ChannelConfig(
            channel=channel, prn=prn, start=start, carrier_rate=model_rate + hz(12.0),
            open_rate=model_rate, loss_count=3, reacq_count=3, power_min=2000,
            pre_window=8, post_window=8))
        signals.append(Signal(prn=prn, start=start,
                              amplitude=[(0, 1.5), (10, 1.5), (11, 0.0), (16, 0.0), (17, 1.5)],
                              rate=rate, phase=phase, code_offset=0.1))
        offsets.append(offset_hz)
    return Case(
        name="return_off_model",
        description="channels 1 and 4 fade for several dumps and return 10 Hz and 200 Hz off"
                    " the model rate, the PLL pulls in and both switch back",
        seed=3, noise=1.2, dumps=36, configs=configs, signals=signals, checks=check_return,
        offsets=offsets)


CASES = [handover_case, model_ramp_case, return_case]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    default_out = Path(__file__).resolve().parent.parent / "tests" / "cases"
    parser.add_argument("--out", type=Path, default=default_out)
    parser.add_argument("--verbose", action="store_true", help="print the loop state of every dump")
    parser.add_argument("names", nargs="*", help="cases to write (all by default)")
    arguments = parser.parse_args()
    for make in CASES:
        case = make()
        if arguments.names and case.name not in arguments.names:
            continue
        end, _, cores, count = build(case, arguments.out / case.name, arguments.verbose)
        print(f"{case.name}: {end} samples, {count} records")


if __name__ == "__main__":
    main()
