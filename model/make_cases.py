#!/usr/bin/env python3
# =============================================================================
# make_cases.py   Writes the testbench cases from the reference model
# =============================================================================

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from sangay_model import (                                         # noqa: E402
    BYTE_NS, MIN_ENTRY_NS, CHIP_ID, CHIP_ID_VALUE, CHIP_STATUS, CNT_DROP_DUP, CNT_DROP_NOBUF,
    CNT_DROP_OVERSIZE, CNT_DROP_ROGUE, CNT_RX_BAD, CNT_RX_GOOD, CNT_TX, FREE_CELLS,
    GATE_CHANGE, GATE_CTRL, IRQ_MASK, IRQ_STATUS, PERF_ELIG_CHECKS, PERF_ELIG_CYCLES,
    PERF_ELIM, PERF_READ_MAX, PORT_CTRL, PORT_DEFAULT, PPS_CTRL, PPS_OFFSET, TOD_ADJUST,
    TOD_NS, TOD_SEC, History, StreamEntry,
    gate_pending_reg, history_reg, max_sdu_reg, port_reg, stream_reg,
)
from case_writer import EDGE56_NS, READ_NS, WRITE_NS, Case                   # noqa: E402

ROOT = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))),
                    "tests", "cases")

# The bench releases rst_n 100 ns into each run
FIRST_ACCESS_NS = 6000
FREE_ALL        = 512 | (512 << 16)


def wire_ns(length):
    return (8 + length + 4) * BYTE_NS


# =============================================================================
# Configuration steps
# =============================================================================

def enable_ports(case, ports):
    for port in ports:
        case.write(port_reg(port, PORT_CTRL), 1)


def stream(case, vid, mask, handle, tc, recover=False, valid=True):
    entry = StreamEntry(mask=mask, handle=handle, tc=tc, recover=recover, valid=valid)
    case.write(stream_reg(vid), entry.word())


def history(case, handle, word, fast=False):
    value = word.word()
    case.write(history_reg(handle, False), value & 0xFFFFFFFF, fast=fast)
    case.write(history_reg(handle, True), value >> 32, fast=fast)


def gate_list(case, port, entries, change_tod, operational_length=1, enabled=False):
    """Pending list, its change time and the arming write."""
    for index, (states, interval) in enumerate(entries):
        case.write(gate_pending_reg(port, index), (states << 24) | interval)
    case.write(port_reg(port, GATE_CHANGE), change_tod)
    control = (int(enabled) | 2 | ((operational_length - 1) << 8)
               | ((len(entries) - 1) << 16))
    case.write(port_reg(port, GATE_CTRL), control)


def gates_on(case, port, length):
    """Gates enabled after the first swap, lengths as the swap left them."""
    case.write(port_reg(port, GATE_CTRL), 1 | ((length - 1) << 8) | ((length - 1) << 16))


def check_counters(case, port, names):
    offsets = {
        "rx_good":       CNT_RX_GOOD,
        "rx_bad":        CNT_RX_BAD,
        "drop_dup":      CNT_DROP_DUP,
        "drop_rogue":    CNT_DROP_ROGUE,
        "drop_nobuf":    CNT_DROP_NOBUF,
        "tx":            CNT_TX,
        "drop_oversize": CNT_DROP_OVERSIZE,
    }
    for name in names:
        case.read(port_reg(port, offsets[name]), mask=0xFFFF)


def check_free(case):
    case.read(FREE_CELLS, mask=0x03FF03FF, value=FREE_ALL)


# =============================================================================
# workload: sustained traffic on all ports, and the three figures
# =============================================================================

def workload():
    case = Case("workload", timeout_ns=1_200_000)
    case.wait_ready(FIRST_ACCESS_NS)

    # Ring of unicast streams, two of them with recovery
    enable_ports(case, range(8))
    for port in range(8):
        stream(case, 100 + port, 1 << ((port + 1) % 8), 100 + port, port % 4,
               recover=port in (0, 4))
    history(case, 100, History(take_any=True))
    history(case, 104, History(take_any=True))
    stream(case, 200, 0x01, 200, 3, recover=True)
    history(case, 200, History(take_any=True))
    stream(case, 201, 0xFE, 201, 1)

    # Back-to-back frames on every port. Store and forward keeps each output
    # one frame behind its input, so frames above 512 bytes would make the
    # tail of the load longer than the load is worth. Every third length ends
    # one byte into a new cell, so the last byte waits for its cell after the
    # rest of the frame is written.
    sizes = [60, 129, 256, 512, 65, 100, 480, 193, 200, 64, 321, 300, 400, 385, 80]
    start = case.t + 2000
    end = start + 120_000
    busy = 0
    for port in range(8):
        t = start + 311 * port
        first = t
        index = 3 * port
        seq = 40000 * (port % 2)
        while t + wire_ns(sizes[index % len(sizes)]) < end:
            length = sizes[index % len(sizes)]
            index += 1
            recovered = port in (0, 4)
            case.frame(port, t, length, vid=100 + port, pcp=port % 8,
                       seq=seq if recovered else None)
            seq = (seq + 1) & 0xFFFF
            t = case.port_free(port)
        busy += t - first

    # Output wire time of the whole load against the time the inputs ran
    case.rx_wait()
    case.figure("throughput", start, case.t, busy // 8)
    check_free(case)

    # Seven copies of each sequence at once, for back-to-back decisions. The
    # aging sweep runs at its fastest meanwhile and must wait for free slots.
    case.write(0x0004, 1)
    case.clear(PERF_ELIM)
    t = case.t + 1000
    for round_index in range(4):
        data = None
        for port in range(1, 8):
            record = case.frame(port, t, 60, vid=200, seq=1000 + round_index, order="elim",
                                data=data)
            data = record.frame.data
        t = max(case.port_free(port) for port in range(1, 8))
    case.at(t + 5000)
    case.figure("elim")
    case.read(PERF_ELIM, value=0x0000FFFF)
    case.write(0x0004, 0)

    # Six copies of each round are duplicates, counted on ports of free order
    case.accumulate_clear()
    total = 0
    for port in range(1, 8):
        total += case.accumulate_read(port_reg(port, CNT_DROP_DUP))
    case.accumulate_check(total)

    # One frame to seven ports, three times, for back-to-back checks
    case.clear(PERF_ELIG_CHECKS)
    case.clear(PERF_ELIG_CYCLES)
    t = case.t + 1000
    for _ in range(3):
        case.frame(0, t, 60, vid=201, pcp=1)
        t = case.port_free(0)
    case.at(t + 5_000)
    case.figure("elig")

    # One frame alone for the read latency
    case.clear(PERF_READ_MAX)
    case.frame(2, case.t + 1000, 100, vid=102, pcp=2)
    case.at(case.t + 15_000)
    case.figure("readmax")

    # Counters and buffer at rest
    case.rx_wait()
    check_counters(case, 0, ["rx_good", "tx"])
    check_counters(case, 5, ["rx_good", "tx"])
    check_free(case)
    return case


# =============================================================================
# twins: overlapping copies, bad first copies, rogue and duplicate frames
# =============================================================================

def twins():
    case = Case("twins", timeout_ns=900_000)
    case.wait_ready(FIRST_ACCESS_NS)
    enable_ports(case, [0, 1, 2, 4])
    stream(case, 10, 0x10, 10, 2, recover=True)
    stream(case, 11, 0x10, 11, 2, recover=True)
    stream(case, 12, 0x10, 12, 0, recover=False)
    stream(case, 13, 0x10, 13, 0, valid=False)
    case.write(port_reg(1, PORT_DEFAULT), StreamEntry(mask=0x10, handle=14, tc=5).word())
    history(case, 10, History(take_any=True))
    history(case, 11, History(recovered=65533, window=1, take_any=False))

    # Pairs of copies of stream 10, the second 3 us behind the first, while
    # port 1 receives a frame over the largest length, which counts as bad
    length = 200
    lag = 3000
    t = case.t + 2000
    case.frame(1, t, 1540, vid=12)

    # Bad first copy ends first: the second is accepted at its end
    first = case.frame(0, t, length, vid=10, pcp=2, seq=100, tag=0, fcs_error=True)
    case.frame(2, t + lag, length, vid=10, pcp=2, seq=100, tag=0, data=first.frame.data)
    t = max(case.port_free(0), case.port_free(2)) + 2000

    # Bad first copy, lengthened, ends after the good second copy
    first = case.frame(0, t, length, vid=10, pcp=2, seq=101, tag=0, fcs_error=True, extra=150)
    case.frame(2, t + lag, length, vid=10, pcp=2, seq=101, tag=2)
    t = max(case.port_free(0), case.port_free(2)) + 2000

    # Both good: the first to end wins, the second is dropped at its end
    first = case.frame(0, t, length, vid=10, pcp=2, seq=102, tag=0)
    case.frame(2, t + lag, length, vid=10, pcp=2, seq=102, tag=0, data=first.frame.data)
    t = max(case.port_free(0), case.port_free(2)) + 2000

    # Shorter second copy ends first and wins
    case.frame(0, t, length, vid=10, pcp=2, seq=103, tag=0)
    case.frame(2, t + lag, 100, vid=10, pcp=2, seq=103, tag=2)
    t = max(case.port_free(0), case.port_free(2)) + 2000

    # Both copies bad, then a third good one is still accepted
    first = case.frame(0, t, length, vid=10, pcp=2, seq=104, rx_er_at=120)
    case.frame(2, t + lag, length, vid=10, pcp=2, seq=104, fcs_error=True, data=first.frame.data)
    t = max(case.port_free(0), case.port_free(2)) + 2000

    # Single frames, three ports at once. Port 1: duplicate, rogue, late,
    # late again, far back, then the port's default entry for VID 700 and an
    # untagged frame. Port 0: stream 11 across the sequence wrap. Port 2: no
    # recovery twice, then an invalid entry.
    t = max(t, case.port_free(1))
    start = t
    for seq in (104, 103, 150, 98, 98, 60):
        case.frame(1, t, 80, vid=10, pcp=2, seq=seq)
        t = case.port_free(1) + 1000
    case.frame(1, t, 90, vid=700)
    t = case.port_free(1) + 1000
    case.frame(1, t, 90)
    t = start
    for seq in (65535, 0, 1, 65534, 65533, 40):
        case.frame(0, t, 70, vid=11, pcp=2, seq=seq)
        t = case.port_free(0) + 1000
    t = start
    for vid in (12, 12, 13):
        case.frame(2, t, 90, vid=vid, seq=5)
        t = case.port_free(2) + 1000
    t = max(case.port_free(port) for port in (0, 1, 2)) + 1000

    # A runt counts as bad
    case.frame(0, t, 40, vid=12)
    t = case.port_free(0) + 5000

    # A frame cut by clearing its port's enable bit is dropped uncounted,
    # and the next frame is received
    case.frame(2, t, 300, vid=12)
    case.at(t + 12_000 - EDGE56_NS)
    case.write(port_reg(2, PORT_CTRL), 0)
    case.at(case.port_free(2))
    case.write(port_reg(2, PORT_CTRL), 1)
    case.frame(2, case.t, 90, vid=12)
    t = case.port_free(2) + 5000

    case.at(t)
    case.rx_wait()

    # A late copy of sequence 102 is a duplicate at its header and takes no
    # cell while it arrives
    late = case.frame(0, case.t, 200, vid=10, pcp=2, seq=102, tag=4)
    case.at(late.t_start + 8000)
    check_free(case)
    case.at(max(case.t, case.port_free(0) + 2000))

    check_counters(case, 0, ["rx_good", "rx_bad", "drop_dup"])
    check_counters(case, 1, ["rx_good", "rx_bad", "drop_dup", "drop_rogue", "drop_nobuf"])
    check_counters(case, 2, ["rx_good", "rx_bad", "drop_dup"])
    check_counters(case, 4, ["tx"])
    history_read(case, 10)
    history_read(case, 11)
    check_free(case)
    return case


def history_read(case, handle):
    case.read(history_reg(handle, False))
    case.read(history_reg(handle, True), mask=0x001FFFFF)


# Port 0's class 2 window is about three frames of 60 to 72 bytes long, so
# the check of the third, after the first is done, falls near the close
ALLOWANCE_WINDOW_NS = 21_000
ALLOWANCE_FRAMES    = 24


# =============================================================================
# gates: lists with long windows, a class always open, misfits and a swap
# =============================================================================

def gates():
    case = Case("gates", timeout_ns=900_000)
    case.wait_ready(FIRST_ACCESS_NS)
    enable_ports(case, range(8))
    case.write(TOD_NS, 0)
    stream(case, 20, 0x02, 20, 0)
    stream(case, 21, 0x02, 21, 1)
    stream(case, 23, 0x02, 23, 3)
    stream(case, 31, 0x08, 31, 0)
    stream(case, 40, 0x20, 40, 2)
    stream(case, 41, 0x40, 41, 2)
    stream(case, 25, 0x01, 25, 2)

    # Port 0: a short class 2 window again and again, with a queue of short
    # frames that fill it back to back, so that the last copy of each window
    # is checked after the committed-time reload close to the gate's close
    cycle_start = 130_000
    allowance = [(0x04, ALLOWANCE_WINDOW_NS), (0x00, MIN_ENTRY_NS)]
    gate_list(case, 0, allowance, cycle_start)

    # Port 2: classes 3 and 2 close 16 us after class 1 opens with them, so
    # their head copies don't fit there, and class 1 must not wait for them.
    # Classes 3 and 2 open alone later, because a class newly opened with
    # another reports closed until its lookahead is done, and the other may
    # then go first. Class 0 is open in every entry, so its close stays
    # beyond the lookahead while the other classes open and close.
    fit_list = [(0x0F, 16_000), (0x03, 20_000), (0x09, 50_000), (0x05, 50_000),
                (0x01, 14_000)]
    gate_list(case, 2, fit_list, cycle_start)

    # Ports 5 and 6: every gate closed for 40 us, then open for 60 us
    closed_open = [(0x00, 40_000), (0xFF, 60_000)]
    gate_list(case, 5, closed_open, cycle_start)
    gate_list(case, 6, closed_open, cycle_start)

    # Port 1: class 0 open over three entries, class 1 in one, class 3 in all
    port1 = [(0x09, 20_000), (0x0B, 30_000), (0x09, 20_000), (0x08, 30_000)]
    gate_list(case, 1, port1, cycle_start)

    # Port 3: list A, later replaced by list B
    list_a = [(0x08, 40_000), (0x01, 40_000)]
    gate_list(case, 3, list_a, cycle_start)
    base = case.chip.sim_time(cycle_start)
    if case.t > base - 2000:
        raise RuntimeError("gates: configuration runs past the first change time")

    # Port 0 frames, 60 to 72 bytes, from ports 3 and 5 in turn. Each
    # window's last decision lies at another distance from the close, and
    # the frames are checked against the open periods, not the model's
    # windows.
    t = {3: base + 2000, 5: base + 5900}
    for index in range(ALLOWANCE_FRAMES):
        port = 3 if index % 2 == 0 else 5
        record = case.frame(port, t[port], 60 + (index * 7) % 13, vid=25, pcp=2)
        record.near = True
        t[port] = case.port_free(port)
    case.gate_periods(0, 2, base, base + 600_000)

    # Port 1 frames from port 0
    case.frame(0, base + 17_000, 700, vid=20, pcp=0)
    case.frame(0, base + 80_000, 1000, vid=23, pcp=3)
    case.frame(0, base + 205_000, 400, vid=21, pcp=1)

    # Port 3 frames: an open class 0 window of list A first. Then two
    # class 3 copies for the window from base + 160 us: the second is checked 10 us
    # after the first left, and fits only because the committed time has
    # counted down meanwhile.
    case.frame(2, base + 45_000 - wire_ns(100), 100, vid=31)
    case.frame(1, base + 135_000, 230, vid=30, pcp=3)
    case.frame(1, base + 170_300 - wire_ns(130) - 500, 130, vid=30, pcp=3)

    # A copy for the idle port 1.5 us inside the close of the window from
    # base + 240 us: it fits only once the committed time has run out
    late = case.frame(1, base + 260_600 - wire_ns(200) - 500, 200, vid=30, pcp=3)
    late.margin = 1000

    # Port 5: three copies wait for the gate and leave back to back, a copy
    # over the maximum SDU is dropped at the head, and one more follows
    t = base + 101_000
    for _ in range(3):
        case.frame(7, t, 100, vid=40, pcp=2)
        t = case.port_free(7)
    case.frame(7, t, 1000, vid=40, pcp=2)
    case.frame(7, base + 214_500, 100, vid=40, pcp=2)

    # A late copy as on port 3, for port 0 long after its last copy, in the
    # class 2 window that closes at base + 359 us
    close = base + 13 * (ALLOWANCE_WINDOW_NS + MIN_ENTRY_NS) + ALLOWANCE_WINDOW_NS
    late = case.frame(7, close - 19_400 - wire_ns(200) - 500, 200, vid=25, pcp=2)
    late.margin = 1000

    # Port 6: two copies wait, the port is disabled over its open window and
    # sends them once enabled again; a frame for it while it is disabled has
    # an empty mask, and a frame it receives then is not counted
    case.frame(4, base + 101_000, 100, vid=41, pcp=2)
    case.frame(4, base + 111_500, 100, vid=41, pcp=2)
    case.frame(4, base + 122_000, 100, vid=41, pcp=2)
    case.frame(6, base + 121_000, 100, vid=40, pcp=2)

    # Port 1: a class 1 copy that comes too late in its window waits for the
    # same entry of the next cycle
    case.frame(6, base + 235_000 - wire_ns(250) - 500, 250, vid=21, pcp=1)

    # Port 2 frames: class 1 copies arrive while it is closed and wait for
    # the opening at base + 300 us, with copies of classes 3 and 2 that do
    # not fit before their gates close 16 us later
    case.frame(4, base + 200_000, 100, vid=28, pcp=1)
    case.frame(4, base + 215_000, 100, vid=28, pcp=1)
    case.frame(6, base + 262_000, 300, vid=26, pcp=3)
    case.frame(4, base + 264_000, 250, vid=27, pcp=2)

    # Port 6: the entry from base + 240 us opens every class at once. A class
    # 2 copy is queued first and a class 3 copy behind it, both while the
    # gates are closed. Both leave in that entry, class 3 first.
    case.frame(3, base + 180_000, 250, vid=41, pcp=2, order="opened_together")
    case.frame(3, case.port_free(3), 300, vid=42, pcp=3, order="opened_together")

    # Class 0 copies for port 2 in several entries of its list
    for port, offset in ((5, 110_000), (5, 141_000), (5, 175_000), (5, 250_000),
                         (3, 345_000)):
        case.frame(port, base + offset, 100, vid=29)

    # Class 0 copies for port 4 that arrive in class 1 entries while list D
    # is armed, so each entry between the arm and the change time must end
    # on time
    for offset in (100_000, 180_000, 260_000):
        case.frame(2, base + offset, 100, vid=35)

    # Around the swap: one copy released before it, one that must wait for
    # the new list, and class 0 opening at the change time
    case.frame(4, base + 321_000 - wire_ns(80) - 500, 80, vid=30, pcp=3)
    case.frame(2, base + 326_000 - wire_ns(290) - 500, 290, vid=30, pcp=3)
    case.frame(1, base + 330_000 - wire_ns(200) - 500, 200, vid=31)

    case.at(base + 1000)
    gates_on(case, 0, len(allowance))
    gates_on(case, 2, len(fit_list))
    gates_on(case, 1, len(port1))
    gates_on(case, 3, len(list_a))
    gates_on(case, 5, len(closed_open))
    gates_on(case, 6, len(closed_open))

    # List B armed more than one horizon before its change time, in the
    # middle of a class 3 window of list A
    swap = cycle_start + 340_000
    list_b = [(0x01, 30_000), (0x08, 30_000)]
    gate_list(case, 3, list_b, swap, operational_length=len(list_a), enabled=True)

    # Entries and maximum SDUs that later frames need
    case.write(max_sdu_reg(1, 1), 300)
    case.write(max_sdu_reg(5, 2), 800)
    stream(case, 26, 0x04, 26, 3)
    stream(case, 27, 0x04, 27, 2)
    stream(case, 28, 0x04, 28, 1)
    stream(case, 29, 0x04, 29, 0)
    stream(case, 30, 0x08, 30, 3)
    stream(case, 35, 0x10, 35, 0)

    # Port 4: classes 0 and 1 in turn from base + 80 us (list C). List D is
    # armed while these gates run, with its change time on an entry end of
    # list C.
    list_c = [(0x01, 20_000), (0x02, 20_000)]
    gate_list(case, 4, list_c, cycle_start + 80_000)
    case.at(base + 81_000)
    gates_on(case, 4, len(list_c))
    list_d = [(0x01, 30_000), (0x02, 30_000)]
    gate_list(case, 4, list_d, cycle_start + 400_000, operational_length=len(list_c),
              enabled=True)
    stream(case, 42, 0x40, 42, 3)

    case.at(base + 118_000 - 2835)
    case.write(port_reg(6, PORT_CTRL), 0)
    case.at(base + 150_000 - 2835)
    case.write(port_reg(6, PORT_CTRL), 1)

    # Swap flag, copied length and interrupt status
    case.at(base + 360_000)
    case.read(port_reg(3, GATE_CTRL), mask=0x003F3F03)
    case.read(IRQ_STATUS, mask=0x10)
    case.write(IRQ_STATUS, 0x10)
    case.read(IRQ_STATUS, mask=0x10)

    # No swap is armed from base + 400 us on
    tod_steps(case, base + 400_000)

    case.rx_wait()
    check_counters(case, 0, ["tx"])
    check_counters(case, 2, ["tx"])
    check_counters(case, 1, ["tx", "drop_oversize"])
    check_counters(case, 3, ["tx"])
    check_counters(case, 4, ["tx"])
    check_counters(case, 5, ["tx", "drop_oversize"])
    check_counters(case, 6, ["tx", "rx_good"])
    check_counters(case, 4, ["drop_nobuf"])
    check_free(case)
    return case


# Port 1's list in the gates case repeats every 100 us, with class 0 open
# from 0 to 70 us of each turn
PORT1_CYCLE_NS = 100_000
TOD_STEP_NS    = 20_000


def tod_steps(case, turn):
    """TOD_ADJUST steps at PPS edges inside port 1's class 0 window.

    A step forward shortens the entry and moves the next opening earlier,
    and a step back lengthens it. Each copy fits only in the entry as
    stepped. The turn is a start of port 1's list.
    """
    later = turn + PORT1_CYCLE_NS - TOD_STEP_NS

    # Step forward 22 us into the turn. The close comes at 50 us, and a
    # 413-byte copy (35 us) checked at 25 us waits for the next opening,
    # which the step has moved to 80 us.
    case.frame(0, turn + 25_000 - wire_ns(413), 413, vid=20)
    case.at(turn + 8_000)
    case.write(TOD_ADJUST, TOD_STEP_NS)
    case.at(turn + 22_000)
    pps_edge(case)
    tod_check(case)

    # Step back 22 us into the next turn. The close moves from 70 to 90 us,
    # and a 476-byte copy (40 us) checked at 40 us fits before it.
    case.frame(0, later + 40_000 - wire_ns(476), 476, vid=20)
    case.at(later + 8_000)
    case.write(TOD_ADJUST, (-TOD_STEP_NS) & 0xFFFF)
    case.at(later + 22_000)
    pps_edge(case)
    tod_check(case)


# =============================================================================
# multicast: descriptors run out under closed gates, then nothing leaks
# =============================================================================

def multicast():
    case = Case("multicast", timeout_ns=1_400_000)
    case.wait_ready(FIRST_ACCESS_NS)

    # The time of day passes a second while the gates run, 160 us after
    # their first change time
    case.write(TOD_NS, 999_700_000)
    enable_ports(case, range(8))
    flooders = (0, 1, 2, 3, 4, 5)
    for port in flooders:
        stream(case, 40 + port, 0xFF & ~(1 << port), 40 + port, 1 + port % 3)

    # Classes 1 to 3 closed on every port from one change time, so that the
    # flooding ports fill three classes on the seven others
    change = 999_840_000
    for port in range(8):
        gate_list(case, port, [(0x01, 1_000_000)], change)
    base = case.chip.sim_time(change)
    if case.t > base - 2000:
        raise RuntimeError("multicast: configuration runs past the change time")
    case.at(base + 1000)
    for port in range(8):
        gates_on(case, port, 1)

    # A stream with recovery from port 6, whose sequence 7 is already taken
    stream(case, 46, 0x80, 46, 1, recover=True)
    history(case, 46, History(recovered=7, window=1, take_any=False))

    # Six ports flood seven-way frames, a sixth of a frame apart, past the
    # last descriptor
    t = {port: case.t + 2000 + 1120 * index for index, port in enumerate(flooders)}
    for _ in range(13):
        for port in flooders:
            case.frame(port, t[port], 60, vid=40 + port, pcp=1 + port % 3)
            t[port] = case.port_free(port)

    # A duplicate with no descriptor free is checked before any reservation,
    # so it counts as a duplicate and leaves the count as it is
    case.frame(6, max(t.values()) + 1000, 60, vid=46, pcp=1, seq=7)
    case.at(case.port_free(6) + 3000)
    case.read(FREE_CELLS, mask=0x03FF03FF)
    for port in flooders:
        check_counters(case, port, ["drop_nobuf"])
    check_counters(case, 6, ["drop_dup", "drop_nobuf"])

    # Gates off on every port: the queued copies leave intact until each
    # port is reset while it sends, which cuts the copy on its wire, and the
    # drains release every other cell and descriptor
    for port in range(8):
        case.write(port_reg(port, GATE_CTRL), 0)
    for port in range(8):
        case.write(port_reg(port, PORT_CTRL), 3)
    for port in range(8):
        case.write(port_reg(port, PORT_CTRL), 1)
    case.poll(0x0001, 0xFF << 8, 0, 150_000, 3 * READ_NS)
    check_free(case)
    check_counters(case, 6, ["drop_oversize"])

    # The ports work again, with descriptors now taken from the free list
    # that the drains built. Class 0 is open on every port. Their copies
    # leave while the cells run out below.
    stream(case, 49, 0xF0, 49, 0)
    for index, port in enumerate(flooders):
        case.frame(port, case.t + 1120 * index, 60, vid=49)
    case.at(max(case.port_free(port) for port in flooders))
    cells_run_out(case)
    return case


def cells_run_out(case):
    """Cells run out, frames fail to store, and a long queue is drained."""

    # Every port sends 65-byte frames (two cells each) to class 1, closed
    # again, of port 6 or 7. In the last round port 0 sends a single copy to
    # class 3 of port 1 instead, and port 1 sends nothing. The rounds leave
    # two cells free.
    for port in (1, 6, 7):
        gates_on(case, port, 1)
    stream(case, 44, 0x02, 44, 3)
    stream(case, 45, 0x24, 45, 0)
    stream(case, 47, 0x80, 47, 1)
    stream(case, 48, 0x40, 48, 1)
    fill_vid = {0: 47, 1: 47, 2: 47, 6: 47, 3: 48, 4: 48, 5: 48, 7: 48}
    t = case.t + 1000
    for round_index in range(32):
        for port in range(8):
            if round_index < 31 or port > 1:
                case.frame(port, t, 65, vid=fill_vid[port], pcp=1)
            elif port == 0:
                case.frame(port, t, 65, vid=44, pcp=3)
        t = max(case.port_free(port) for port in range(8))

    # A frame for ports 2 and 5 takes the last two cells and fails on its
    # third. Its cells and descriptors return.
    case.frame(0, t, 200, vid=45)
    case.at(case.port_free(0) + 2000)
    case.read(FREE_CELLS, mask=0x03FF03FF)

    # The last two cells go, and then every port's frame fails on its first
    # cell
    case.frame(0, case.t, 65, vid=47, pcp=1)
    t = case.port_free(0) + 1000
    for port in range(8):
        case.frame(port, t, 65, vid=fill_vid[port], pcp=1)
    case.at(max(case.port_free(port) for port in range(8)) + 2000)
    case.read(FREE_CELLS, mask=0x03FF03FF)
    for port in (0, 5, 7):
        check_counters(case, port, ["drop_nobuf"])

    # Port 6's queue is over its new maximum SDU and drained copy by copy.
    # Port 7's queue and port 1's single copy are drained by a reset.
    case.write(max_sdu_reg(6, 1), 64)
    case.write(port_reg(1, PORT_CTRL), 3)
    case.write(port_reg(7, PORT_CTRL), 3)
    case.write(port_reg(1, PORT_CTRL), 1)
    case.write(port_reg(7, PORT_CTRL), 1)
    case.poll(FREE_CELLS, 0x03FF03FF, FREE_ALL, 150_000, 60_000)
    case.poll(CHIP_STATUS, 0x82 << 8, 0, 10_000, 2 * READ_NS)
    check_counters(case, 6, ["drop_oversize"])
    check_free(case)


# =============================================================================
# port_reset: drain with shared cells, a copy cut short, two ports at once
# =============================================================================

def port_reset():
    case = Case("port_reset", timeout_ns=1_400_000)
    case.wait_ready(FIRST_ACCESS_NS)
    enable_ports(case, range(8))
    stream(case, 50, 0x20, 50, 0)
    stream(case, 51, 0x24, 51, 1)
    stream(case, 52, 0x10, 52, 0)
    stream(case, 53, 0x24, 53, 1)
    stream(case, 54, 0x04, 54, 0)
    stream(case, 55, 0x20, 55, 0)
    change = 90_000
    gate_list(case, 2, [(0xFD, 1_000_000)], change)
    gate_list(case, 5, [(0xFD, 1_000_000)], change)
    case.at(case.chip.sim_time(change) + 1000)
    gates_on(case, 2, 1)
    gates_on(case, 5, 1)
    base = case.t

    # A long copy for port 5, and multicast held on ports 2 and 5
    long_copy = case.frame(0, base + 2000, 600, vid=50)
    t = base + 5000
    for _ in range(3):
        case.frame(1, t, 200, vid=51, pcp=1)
        t = case.port_free(1) + 2000

    # Port 5 receives a frame of its own when the reset comes, and a copy
    # for it classified before the reset is linked while the reset holds
    tx_start = long_copy.t_start + wire_ns(600) + 1800
    reset_at = tx_start + 25_000
    case.frame(5, reset_at - 15_000, 400, vid=52)
    case.frame(0, reset_at - 10_000, 300, vid=50)

    # Other traffic during the reset takes the cells that are freed
    t = reset_at - 3000
    for _ in range(2):
        case.frame(3, t, 400, vid=52)
        t = case.port_free(3) + 1000

    # Reset, drain, then a frame whose preamble starts as the reset ends
    case.at(reset_at - 2805)
    case.write(port_reg(5, PORT_CTRL), 3)
    case.at(case.t + 20_000)
    case.write_then_send(port_reg(5, PORT_CTRL), 1, 5, 120, vid=52, optional=True)
    case.poll(0x0001, 0x20 << 8, 0, 60_000, 2 * READ_NS)

    # Ports 2 opens: the held multicast leaves intact
    case.write(port_reg(2, GATE_CTRL), 0)

    # After the reset: a frame to port 5 and one from it
    case.frame(0, case.t, 200, vid=50)
    case.frame(5, case.t + 1000, 200, vid=52)
    case.rx_wait()
    check_counters(case, 2, ["tx"])
    check_free(case)

    # The frame cut by the reset is not counted bad, and the one sent as the
    # reset ends may have been received
    case.read(port_reg(5, CNT_RX_BAD), mask=0xFFFF)
    case.read_range(port_reg(5, CNT_RX_GOOD), 1, 2, mask=0xFFFF)

    # A reset that commits 1.5 us after the last bit of a good frame on port
    # 4 leaves the frame whole, and it is forwarded
    last = case.frame(4, case.t + 1000, 200, vid=54)
    case.at(last.t_start + last.frame.wire_ns() + 1500 - EDGE56_NS)
    case.write(port_reg(4, PORT_CTRL), 3)
    case.write(port_reg(4, PORT_CTRL), 1)
    case.poll(0x0001, 0x10 << 8, 0, 30_000, READ_NS)
    case.rx_wait()
    check_counters(case, 4, ["rx_good", "rx_bad"])

    # Ports 2 and 5 hold a buffer of multicast; both reset, released early
    gates_on(case, 2, 1)
    t = case.t + 1000
    for port in (0, 1, 3, 4, 6, 7):
        case.frame(port, t + 500 * port, 500, vid=53, pcp=1)
    case.at(max(case.port_free(port) for port in range(8)) + 5000)
    case.read(FREE_CELLS, mask=0x03FF03FF)
    case.write(port_reg(2, PORT_CTRL), 3)
    case.write(port_reg(5, PORT_CTRL), 3)
    case.write(port_reg(2, PORT_CTRL), 1)
    case.write(port_reg(5, PORT_CTRL), 1)

    # Each port holds 48 cells, and 96 cell walks at about 12 cycles each
    # take about 12 us, so software polls for 20 us at most
    case.poll(0x0001, 0x2400, 0, 20_000, 3 * READ_NS)
    check_free(case)

    # Both ports work again
    case.write(port_reg(2, GATE_CTRL), 0)
    case.write(port_reg(5, GATE_CTRL), 0)
    case.frame(0, case.t, 200, vid=54)
    case.frame(1, case.t, 200, vid=55)
    case.rx_wait()
    check_free(case)
    return case


# =============================================================================
# spi: minimum chip-select timing, first transfer after reset, every kind
# =============================================================================

def spi():
    case = Case("spi", timeout_ns=600_000)

    # A transfer across the end of a chip reset
    case.at(1000)
    case.fetch()
    case.sync()
    case.lines.append("RSTSW 200 %04x %08x 00 c0" % (IRQ_MASK, 0x1F))
    case.chip.chip_reset(case.t)
    case.t += 200 + WRITE_NS
    case.wait_ready(case.t)
    case.read(IRQ_MASK, value=0)

    # Writes with chip select at its minimum lag, read back normally
    writes = [
        (IRQ_MASK,                 0x00000015),
        (0x0004,                   0x00ABCDEF),
        (0x0007,                   0x00001234),
        (port_reg(3, PORT_DEFAULT), 0x00212345),
        (max_sdu_reg(2, 3),        0x000003A5),
        (max_sdu_reg(2, 5),        0x000002C1),
        (stream_reg(0x1AB),        0x002A5A5A),
        (port_reg(4, GATE_CHANGE), 0x1EADBEEF),
        (port_reg(6, PORT_CTRL),   0x00000001),
    ]
    for address, data in writes:
        case.write(address, data, fast=True)
    history(case, 7, History(recovered=0xCDEF, window=0x456789AB, take_any=True, age=3),
            fast=True)
    case.write(0x0004, 0, fast=True)
    for address, data in writes:
        case.read(address)
    history_read(case, 7)

    # Constant, status, monitor and write-only registers
    case.read(CHIP_ID, value=CHIP_ID_VALUE)
    case.read(CHIP_STATUS, mask=0xFF01, value=0x0001)
    check_free(case)
    case.read(PERF_ELIM, value=0x0000FFFF)
    case.read(PERF_ELIG_CHECKS, value=0)
    case.read(PERF_READ_MAX, mask=0xFF, value=0)
    case.write(gate_pending_reg(2, 5), 0x12345678)
    case.read(gate_pending_reg(2, 5), value=0)

    # Time of day runs in nanoseconds from the value written
    case.write(TOD_NS, 1_000_000, fast=True)
    tod = 1_000_000 + WRITE_NS
    case.read_range(TOD_NS, tod - 500, tod + 500, 0x3FFFFFFF)
    case.write(TOD_SEC, 7)
    case.read(TOD_SEC)

    # Interrupt from a bad frame, cleared by writing one
    case.write(IRQ_STATUS, 0x1F)
    case.write(IRQ_MASK, 0x01)
    enable_ports(case, [0, 1])
    stream(case, 5, 0x02, 5, 0)
    case.frame(0, case.t, 100, vid=5, fcs_error=True)
    case.at(case.t + 12_000)
    case.pin_check("IRQ 1")
    case.read(IRQ_STATUS, mask=0x01)
    case.write(IRQ_STATUS, 0x01)
    case.read(IRQ_STATUS, mask=0x01)
    case.pin_check("IRQ 0")
    check_counters(case, 0, ["rx_bad"])
    check_counters(case, 0, ["rx_bad"])

    # A PPS edge stamps the time of day. With the discipline off it adds
    # only the TOD_ADJUST written above, once, at the first edge after it.
    case.write(TOD_NS, 0)
    case.at(case.t + 1000)
    pps_edge(case)
    stamp = case.chip.pps_offset
    case.read_range(PPS_OFFSET, stamp - 100, stamp + 100, 0x3FFFFFFF)
    tod_check(case)
    case.read(IRQ_STATUS, mask=0x04, value=0x04)
    case.write(TOD_ADJUST, (-3000) & 0xFFFF)
    for _ in range(2):
        pps_edge(case)
        tod_check(case)

    # With the discipline on an edge starts a second: a late edge restarts
    # the current one, an early edge carries into the next, and a pending
    # TOD_ADJUST is added after the step
    case.write(PPS_CTRL, 1)
    case.write(TOD_ADJUST, 5000)
    for tod_written in (None, None, 999_000_000):
        if tod_written is not None:
            case.write(TOD_NS, tod_written)
        pps_edge(case)
        tod_check(case)
        case.read(TOD_SEC)

    # pps_out and the seconds carry when TOD_NS wraps
    case.write(PPS_CTRL, 2 | (50 << 8))
    case.write(TOD_NS, 999_995_000)
    wrap = case.commit_time() - WRITE_NS + 5_000
    case.pin_check("PPSOUT %d %d %d %d" % (wrap - 100, wrap + 200, 480, 520))
    case.t = max(case.t, wrap + 1000)
    case.read(TOD_SEC)
    case.write(PPS_CTRL, 0)

    # MDIO write, then read back through the PHY. A frame takes 64 MDC
    # periods, 25.6 us, and the start bit reads 1 until it is done; each
    # check comes two MDC periods later.
    mdio_write = (1 << 31) | (0b01 << 26) | (1 << 21) | (4 << 16) | 0xBEEF
    mdio_read = (1 << 31) | (0b10 << 26) | (1 << 21) | (4 << 16)
    case.write(0x000A, mdio_write)
    case.read(0x000A, mask=1 << 31, value=1 << 31)
    case.at(case.t + 26_400 - WRITE_NS)
    case.read(0x000A, mask=1 << 31, value=0)
    case.pin_check("MDREG 4 beef")
    case.write(0x000A, mdio_read)
    case.at(case.t + 26_400 - WRITE_NS)
    case.read(0x000A, mask=1 << 31, value=0)
    case.read(0x000B, mask=0xFFFF, value=0xBEEF)
    case.pin_check("MDCNT 1 1")
    case.read(IRQ_STATUS, mask=0x1F, value=0x0C)

    # The MDIO and PPS events reach the pin, each through its own mask bit
    case.write(IRQ_MASK, 0x08)
    case.pin_check("IRQ 1")
    case.write(IRQ_STATUS, 0x08)
    case.pin_check("IRQ 0")
    case.write(IRQ_MASK, 0x13)
    case.pin_check("IRQ 0")
    case.write(IRQ_MASK, 0x04)
    case.pin_check("IRQ 1")
    case.write(IRQ_STATUS, 0x04)
    case.pin_check("IRQ 0")

    # A transfer cut short makes no request, even one edge short, and a
    # command that is neither read nor write changes nothing
    case.write_cut(IRQ_MASK, 0x1F, 55)
    case.write_cut(IRQ_MASK, 0x1F, 30)
    case.status(0x80, 0xC0)
    case.read(IRQ_MASK)

    # A chip reset returns PPS_OFFSET from the last stamp to its reset value
    stamp = case.chip.pps_offset
    if stamp < 1000:
        raise RuntimeError("spi: the last stamp does not differ from the reset value")
    case.read_range(PPS_OFFSET, stamp - 100, stamp + 100, 0x3FFFFFFF)
    case.chip_reset(100)
    case.wait_ready(case.t + FIRST_ACCESS_NS)
    case.read(PPS_OFFSET)
    return case


def pps_edge(case):
    """A 1 us pulse on pps_in from the planned time."""
    case.sync()
    case.lines.append("PPS 1000")
    case.chip.pps_edge(case.t)
    case.t += 1000


def tod_check(case):
    """TOD_NS read against the model, within the commit uncertainty."""
    tod = case.chip.tod_ns(case.commit_time())
    case.read_range(TOD_NS, tod - 300, tod + 300, 0x3FFFFFFF)


# =============================================================================
# resets: minimum lengths, alone and together, during traffic and transfers
# =============================================================================

def traffic_check(case, label, ports=(0, 1)):
    """Two ports send a frame to each other, then the buffer is checked."""
    case.log(label)
    enable_ports(case, ports)
    for index, port in enumerate(ports):
        stream(case, 70 + port, 1 << ports[1 - index], 70 + port, 0)
    t = case.t + 1000
    for port in ports:
        case.frame(port, t, 80, vid=70 + port)
    case.rx_wait()
    check_free(case)


def resets():
    case = Case("resets", timeout_ns=1_200_000)
    minimum = 100
    case.wait_ready(FIRST_ACCESS_NS)
    traffic_check(case, "before any reset")

    # Chip reset at its minimum length, no traffic. Ready is driven before
    # the first SCK edge and shows the previous transfer's state, so the
    # first transfer 6 us after the reset ends reads ready = 0 and the
    # second ready = 1.
    case.chip_reset(minimum)
    case.at(case.t + FIRST_ACCESS_NS)
    case.status(0x00, 0xC0)
    case.status(0x80, 0xC0)
    case.read(CHIP_ID, value=CHIP_ID_VALUE)
    check_free(case)

    # Chip reset in each phase of the SPI request crossing, and in each
    # phase of the FIFO crossings: port 0 is in mid-frame and port 1 sends
    # the frame before it when the reset comes
    stream(case, 90, 0x02, 90, 0)
    for step in range(5):
        enable_ports(case, [0, 1])
        reset_time = case.t + 2 * WRITE_NS + EDGE56_NS + (11000 * step) // 1000
        first = case.frame(0, reset_time - 11_800, 60, vid=90)
        case.frame(0, case.port_free(0), 120, vid=90)
        if first.t_start < case.t - WRITE_NS:
            raise RuntimeError("resets: frame starts before its port is enabled")
        case.read(IRQ_MASK, value=0)
        case.read(CHIP_ID, value=CHIP_ID_VALUE)
        case.transfer_done()
        case.sync()
        case.lines.append("RSTAT %d %d %04x %08x" % (11000 * step, minimum, IRQ_MASK, 0x1F))
        case.chip.chip_reset(reset_time)
        case.t += WRITE_NS + minimum
        case.wait_ready(case.t + FIRST_ACCESS_NS - 2000)
    case.read(IRQ_MASK, value=0)
    check_free(case)

    # Chip reset in mid-traffic at its minimum length
    enable_ports(case, range(4))
    for port in range(4):
        stream(case, 80 + port, 1 << ((port + 1) % 4), 80 + port, port)
    t = case.t + 1000
    for port in range(4):
        start = t + 170 * port
        for length in (200, 64, 300, 120):
            case.frame(port, start, length, vid=80 + port)
            start = case.port_free(port)
    case.fetch()
    case.at(t + 60_000)
    case.sync()
    case.lines.append("RSTPS %d %d" % ((t + 60_000) * 1000 + 3700, minimum))
    case.chip.chip_reset(t + 60_000)
    case.t += minimum
    case.wait_ready(case.t + FIRST_ACCESS_NS)
    check_free(case)
    traffic_check(case, "after reset in traffic", ports=(4, 5))

    # Port reset alone at its minimum, then its traffic
    case.write(port_reg(4, PORT_CTRL), 3)
    case.write(port_reg(4, PORT_CTRL), 1)
    case.poll(0x0001, 0x10 << 8, 0, 30_000, READ_NS)
    traffic_check(case, "after port reset", ports=(4, 5))

    # Port reset and chip reset together
    case.write(port_reg(6, PORT_CTRL), 3)
    case.chip_reset(minimum)
    case.wait_ready(case.t + FIRST_ACCESS_NS)
    case.read(port_reg(6, PORT_CTRL), value=0)
    case.read(CHIP_STATUS, mask=0xFF01, value=0x0001)
    check_free(case)
    traffic_check(case, "after port and chip reset", ports=(6, 7))
    return case


# =============================================================================
# history: SPI write in a burst on the same stream, and aging
# =============================================================================

def history_case():
    case = Case("history", timeout_ns=900_000)
    case.wait_ready(FIRST_ACCESS_NS)
    enable_ports(case, range(8))
    stream(case, 60, 0x01, 60, 1, recover=True)
    stream(case, 61, 0x02, 61, 1, recover=True)

    # Bursts of seven copies a sequence. The commit of the SPI write lands at
    # a new offset around the second round in each trial, and every copy
    # decided after it is rogue, so the forwarded sequences are a prefix and
    # the word must read back exactly as written.
    target = History(recovered=5000, window=1, take_any=False)
    value = target.word()
    for trial in range(2):
        history(case, 60, History(take_any=True))
        case.write(history_reg(60, False), value & 0xFFFFFFFF)
        start = case.t + 500
        t = start
        for round_index in range(3):
            data = None
            for port in range(1, 8):
                record = case.frame(port, t, 60, vid=60, pcp=1, seq=10 + round_index,
                                    order=("burst", trial), data=data)
                record.optional = True
                data = record.frame.data
            t = max(case.port_free(port) for port in range(1, 8))
        second_end = start + (t - start) // 3 + wire_ns(60)
        case.at(second_end - 2775 - 60 - 300 + 600 * trial)
        case.write(history_reg(60, True), value >> 32, model=False)
        case.at(t + 3000)
        case.model_history(60, target)
        history_read(case, 60)

    # Later frames follow the written history
    case.frame(1, case.t, 64, vid=60, seq=5001)
    case.frame(2, case.t + 8000, 64, vid=60, seq=5000)
    case.at(case.t + 20_000)

    # Sequences 600 and 601 of one stream end together on ports 2 and 3, so
    # their decisions are two cycles apart, and a copy of 600 follows
    stream(case, 62, 0x10, 62, 1, recover=True)
    history(case, 62, History(take_any=True))
    case.clear(PERF_ELIM)
    t = case.t + 1000
    case.frame(2, t, 100, vid=62, seq=600, order=("pair", 2))
    case.frame(3, t, 100, vid=62, seq=601, order=("pair", 3))
    case.frame(0, case.port_free(2) + 2000, 100, vid=62, seq=600)
    case.at(case.port_free(0) + 2000)
    case.read(PERF_ELIM, mask=0xFFFF, value=2)
    history_read(case, 62)
    check_counters(case, 0, ["drop_dup"])

    # Aging: a far sequence is rogue until the age reaches 15. A sweep of
    # 512 visits takes 15.36 us at a period of 3 cycles, so after 35 us the
    # handle has had 2 or 3 visits.
    history(case, 61, History(recovered=3000, window=1, take_any=False))
    case.write(0x0004, 3)
    aging_start = case.t
    case.frame(0, case.t + 1000, 64, vid=61, seq=100)
    case.at(aging_start + 35_000 - EDGE56_NS)
    case.read_range(history_reg(61, True), 2, 3, mask=0xF, shift=17)

    # A period of 1 acts as 2, a sweep of 10.24 us. The pointer has then run
    # 8.3 sweeps in all by 100 us, and 15.7 by 176 us, so take_any is set and
    # the age stays at 15.
    case.write(0x0004, 1)
    case.at(aging_start + 100_000 - EDGE56_NS)
    case.read_range(history_reg(61, True), 8, 9, mask=0xF, shift=17)
    case.at(aging_start + 176_000)
    case.model_history(61, History(recovered=3000, window=1, take_any=True, age=15))
    case.read(history_reg(61, True), mask=0x001F0000)
    case.frame(0, case.t, 64, vid=61, seq=100)
    case.at(case.t + 10_000)
    case.write(0x0004, 0)
    case.read(history_reg(61, False))
    case.read(history_reg(61, True), mask=0x00010000)
    case.rx_wait()
    check_counters(case, 0, ["drop_rogue"])
    return case


# =============================================================================
# classes8: eight traffic classes, for the chip built with NUM_TC = 8
# =============================================================================

def classes8():
    case = Case("classes8", timeout_ns=400_000, num_tc=8)
    case.wait_ready(FIRST_ACCESS_NS)
    enable_ports(case, range(4))
    case.write(TOD_NS, 0)
    for tc in range(8):
        stream(case, 80 + tc, 0x08, 80 + tc, tc)

    # Port 3 is closed for 40 us and then opens every class for 60 us
    change = 80_000
    gate_list(case, 3, [(0x00, 40_000), (0xFF, 60_000)], change)
    base = case.chip.sim_time(change)

    # The maximum SDU of classes 4 to 7 has its own register, and class 5's
    # copy is over it
    for tc in range(4, 8):
        case.write(max_sdu_reg(3, tc), 1400 + tc)
    case.write(max_sdu_reg(3, 5), 50)
    for tc in range(4, 8):
        case.read(max_sdu_reg(3, tc))
    if case.t > base - 2000:
        raise RuntimeError("classes8: configuration runs past the change time")
    case.at(base + 1000)
    gates_on(case, 3, 2)

    # One copy of every class, lowest class first, queued while the gates
    # are closed. The opening sends them from class 7 down, class 5 aside.
    t = base + 5000
    for tc in range(8):
        port = tc % 3
        case.frame(port, max(t, case.port_free(port)), 60, vid=80 + tc, pcp=tc,
                   order="by_class")
        t += 3000
    case.at(base + 100_000)
    case.rx_wait()
    check_counters(case, 3, ["tx", "drop_oversize"])
    check_free(case)
    return case


# =============================================================================
# fifo_hold: links that wait for a drain hold a receive FIFO unread
# =============================================================================

def fifo_hold():
    case = Case("fifo_hold", timeout_ns=600_000)
    case.wait_ready(FIRST_ACCESS_NS)
    enable_ports(case, range(8))
    stream(case, 56, 0x20, 56, 1)
    stream(case, 57, 0x20, 57, 0)
    stream(case, 58, 0x04, 58, 0)

    # Two 1,500-byte copies held in port 5's closed class 1
    change = 120_000
    gate_list(case, 5, [(0xFD, 1_000_000)], change)
    case.at(case.chip.sim_time(change) + 1000)
    gates_on(case, 5, 1)
    for port in (6, 7):
        case.frame(port, case.t + 1000, 1500, vid=56, pcp=1)
    reset_at = max(case.port_free(6), case.port_free(7)) + 5000

    # Ports 1, 2 and 0 each have a frame for port 5 classified before its
    # reset and ending after it, and port 0 sends two more frames behind
    # its own at the minimum gap. Each link into port 5 waits until port 5's
    # drain takes its next copy, and port 0's link waits behind the other
    # two, so port 0's receive FIFO is not read for several microseconds.
    for index, port in enumerate((1, 2)):
        case.frame(port, reset_at - wire_ns(300) + 1000 + 100 * index, 300, vid=57)
    case.frame(0, reset_at - wire_ns(300) + 1800, 300, vid=57)
    for _ in range(2):
        case.frame(0, case.port_free(0), 200, vid=58)

    case.at(reset_at - EDGE56_NS)
    case.write(port_reg(5, PORT_CTRL), 3)
    case.write(port_reg(5, PORT_CTRL), 1)
    case.poll(CHIP_STATUS, 0x20 << 8, 0, 60_000, 2 * READ_NS)
    case.rx_wait()
    check_counters(case, 0, ["rx_good", "rx_bad"])
    check_free(case)
    return case


# =============================================================================
# Main
# =============================================================================

CASES = {
    "workload":   workload,
    "twins":      twins,
    "gates":      gates,
    "multicast":  multicast,
    "port_reset": port_reset,
    "spi":        spi,
    "resets":     resets,
    "history":    history_case,
    "classes8":   classes8,
    "fifo_hold":  fifo_hold,
}


def main():
    names = sys.argv[1:] or list(CASES)
    for name in names:
        case = CASES[name]()
        copies = case.write_files(ROOT)
        print("%-10s %6d frames %6d copies  ends at %7.1f us" % (
            name, case.next_ident, copies, case.t / 1000.0))


if __name__ == "__main__":
    main()
