#!/usr/bin/env python3
# ----------------------------------------------------------------
# selftest.py  Checks the model and the committed case files
# ----------------------------------------------------------------

import argparse
import os
import random
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import gen_cases
import measure_lead
import srm_model as m

results = []


def check(name, condition):
    results.append((name, bool(condition)))
    if not condition:
        print("FAIL " + name)


# ================================================================
# Figures given by the specification
# ================================================================

def test_figures():
    check("CRC-16 check value", m.crc16(b"123456789") == 0x29B1)
    check("twelve slots need 4618 words", m.content_words(12) == 4618)
    check("one slot needs 389 words", m.content_words(1) == 389)
    check("empty frame is the header", m.content_words(0) == 4)
    check("J1 offset 0 is sequence 0", m.sequence_position(0, 0) == 0)
    check("fixed stuff columns", sum(m.is_fixed_stuff(q) for q in range(m.OFFSETS)) == m.OFFSETS - m.VC3_BYTES)


# ================================================================
# Radio frame build and parse
# ================================================================

def test_frames():
    rng = random.Random(7)
    for frame_length, slot_map in [(6250, 0xFFF), (4618, 0xFFF), (5000, 0x0A5), (389, 0x001), (6250, 0), (3000, 0x00E)]:
        carried = [n for n in range(12) if slot_map >> n & 1]
        slots = {}
        for n in carried:
            overhead = m.encode_overhead(rng.randrange(766), rng.random() < 0.5, None, 0)
            slots[n] = (overhead, [rng.randrange(256) for _ in range(m.VC3_BYTES)])
        frame = m.build_frame(frame_length, 3, slot_map, 4, slot_map, slots)
        header, parsed, idle_ok = m.parse_frame(frame)
        content = m.content_words(len(carried))
        check("frame %d/%03x length" % (frame_length, slot_map), len(frame) == frame_length)
        check("frame %d/%03x header" % (frame_length, slot_map), header["sync"] and header["crc"] and header["profile"] == 3)
        check("frame %d/%03x content count" % (frame_length, slot_map), len(m.content_positions(content, frame_length)) == content)
        check("frame %d/%03x idle words" % (frame_length, slot_map), idle_ok)
        check("frame %d/%03x slots" % (frame_length, slot_map), parsed == slots)
    positions = m.content_positions(1158, 6250)
    gaps = [b - a for a, b in zip(positions[4:], positions[5:])]
    check("content spread evenly", max(gaps) - min(gaps) <= 1)


def test_overhead():
    for pointer in (0, 1, 255, 256, 765, 1023):
        for new_data in (False, True):
            for justification in (None, "positive", "negative"):
                decoded = m.decode_overhead(m.encode_overhead(pointer, new_data, justification, 0x5A))
                check("overhead %d %d %s" % (pointer, new_data, justification),
                      decoded["pointer"] == pointer and decoded["new_data"] == new_data
                      and decoded["justification"] == justification)
    check("one copy wrong is outvoted", m.vote_justification(0b011001) == "positive")
    check("code 11 is none", m.vote_justification(0b111111) is None)
    check("prediction with J1", m.predict_pointer(100, 765) == 100)
    check("prediction without J1", m.predict_pointer(765, 765) == 0)
    check("prediction after positive", m.predict_pointer(100, 764) == 101)
    check("prediction after negative", m.predict_pointer(100, 766) == 99)
    check("prediction after two J1 bytes", m.predict_pointer(0, 766) == 764)


def test_carried_set():
    priority = [15, 3, 8, 8, 1, 12, 0, 0, 0, 0, 0, 0]
    enable = [1] * 12
    check("highest priority first", m.carried_set(3, enable, priority) == 0b100101)
    check("ties to the lower number", m.carried_set(4, enable, priority) == 0b101101)
    enable[0] = 0
    check("disabled never carried", m.carried_set(1, enable, priority) == 0b100000)
    check("profile too small has no slots", m.profile_slot_map(4000, 12, [1] * 12, [0] * 12) == 0)


# ================================================================
# Pointer interpreter against the transition table
# ================================================================

def run_words(words, start=None):
    interp = m.PointerInterpreter()
    if start is not None:
        for _ in range(3):
            interp.step(m.pointer_word(start))
    events = []
    for word in words:
        events += interp.step(word)[1]
    return interp, events


def test_interpreter():
    interp, events = run_words([m.pointer_word(100)] * 3)
    check("LOP to NORM on three equal", interp.state == m.NORM and interp.accepted == 100 and events == [])
    interp, events = run_words([m.pointer_word(100)] * 2)
    check("two equal stay in LOP", interp.state == m.LOP)
    interp, events = run_words([m.pointer_word(100 ^ m.I_MASK)], 100)
    check("increment", interp.accepted == 101 and events == [m.EV_INC])
    interp, events = run_words([m.pointer_word(100 ^ m.D_MASK)], 100)
    check("decrement", interp.accepted == 99 and events == [m.EV_DEC])
    interp, events = run_words([m.pointer_word(0 ^ m.D_MASK)], 0)
    check("decrement wraps", interp.accepted == 782)
    interp, events = run_words([m.pointer_word(300, m.N_ENABLED)], 100)
    check("NDF in NORM", interp.accepted == 300 and events == [m.EV_NDF])
    interp, events = run_words([0xFFFF] * 3, 100)
    check("AIS on the third", interp.state == m.AIS and events == [m.EV_AIS])
    interp, events = run_words([0xFFFF] * 3 + [m.pointer_word(300, m.N_ENABLED)], 100)
    check("AIS left on NDF", interp.state == m.NORM and events == [m.EV_AIS, m.EV_NDF])
    interp, events = run_words([m.pointer_word(0, 0)] * 8, 100)
    check("LOP on the eighth INVALID", interp.state == m.LOP and events.count(m.EV_LOP) == 1
          and events.count(m.EV_INVALID) == 8)
    interp, events = run_words([m.pointer_word(0, 0)] * 7 + [m.pointer_word(100)] + [m.pointer_word(0, 0)], 100)
    check("INVALID run cleared by NORM", interp.state == m.NORM)
    interp, events = run_words([m.pointer_word(356)] * 3, 100)
    check("three NEW taken", interp.accepted == 356 and events == [m.EV_NEW])
    interp, events = run_words([m.pointer_word(356)] * 2 + [m.pointer_word(100)] + [m.pointer_word(356)], 100)
    check("NEW run cleared by NORM", interp.accepted == 100)
    interp, events = run_words([m.pointer_word(100, 0b0111, 0b01)], 100)
    check("N with one bit wrong and SS ignored", interp.state == m.NORM and events == [])


# ================================================================
# Demapper slot pointer and generator rules
# ================================================================

def test_slot_pointer():
    slot = m.SlotPointer()
    used, events, restart = slot.step(True, 100, 765)
    check("NDF taken at once", used == 100 and events == [m.EV_TAKEN_NDF] and restart)
    used, events, restart = slot.step(False, 100, 765)
    check("equal is no change", used == 100 and events == [] and not restart)
    used, events, restart = slot.step(False, 110, 765)
    check("single error uses expected", used == 100 and events == [m.EV_MISMATCH] and not restart)
    slot.step(False, 110, 765)
    used, events, restart = slot.step(False, 110, 765)
    check("three agreeing taken", used == 110 and m.EV_TAKEN_THREE in events and restart)
    used, events, restart = slot.step(False, 1023, 765)
    check("1023 entry counted", events == [m.EV_POINTER_NONE])
    used, events, restart = slot.step(False, 1023, 765)
    check("1023 counted once", events == [])


def test_justifier():
    justifier = m.DropJustifier()
    decisions = [justifier.decide(fill) for fill in [256, 280, 280, 280, 280, 280, 240, 230, 20]]
    check("decrement above 272", decisions[1] == "decrement")
    check("four frames apart", decisions[2:5] == [None, None, None] and decisions[5] == "decrement")
    check("hysteresis holds", decisions[6] is None)
    check("slip restarts", decisions[8] == "restart")
    check("increment bits", m.drop_pointer_bytes(100, adjust="increment") == ((0x6800 | (100 ^ m.I_MASK)) >> 8, (100 ^ m.I_MASK) & 0xFF))


# ================================================================
# Store ring and modem pauses
# ================================================================

def test_pauses():
    ring = m.StoreRing()
    index = 0
    for _ in range(m.STORE_CENTRE):
        ring.write(index)
        index += 1
    ring.centre()
    check("centred store", ring.fill() == m.STORE_CENTRE and ring.read() == 0)
    for _ in range(m.STORE_PLACES - m.STORE_CENTRE + 7):
        ring.write(index)
        index += 1
    check("overfilled store shows its fill", ring.fill() == m.STORE_PLACES + 6)
    seen = []
    for _ in range(100):
        ring.write(index)
        index += 1
        seen.append(ring.read())
    check("lapped store reads 512 on", seen == list(range(1 + 512, 101 + 512)))
    ring = m.StoreRing()
    ring.write(1)
    check("empty store gives nothing", ring.read() == 1 and ring.read() is None)

    check("36.6 us reaches 480", m.transmit_pause(256, 36.6) == (479, "negative", False))
    check("41.8 us reaches 512", m.transmit_pause(256, 41.8) == (511, "restart", False))
    check("43 us laps", m.transmit_pause(256, 42.7) == (517, "restart", True))
    check("a frame's pause overruns and restarts", m.transmit_pause(256, 126.0) == (1027, "restart", True))
    check("135 us restarts once", m.transmit_pause_frames(300, 6750) == (1, 1))
    check("200 us restarts once", m.transmit_pause_frames(300, 10000) == (1, 1))
    check("1 ms restarts once", m.transmit_pause_frames(300, 50200) == (1, 1))
    check("210 us restarts once", m.transmit_pause_frames(300, 10501) == (1, 1))
    check("restart below the overrun", m.transmit_pause_frames(300, 2000) == (1, 1))
    check("short pause justifies only", m.transmit_pause_frames(300, 1000) == (0, None))
    check("pause inside the lead", m.transmit_pause_frames(6240, 10000) == (1, 2))
    check("pause at the lead's edge", m.transmit_pause_frames(6235, 10000) == (1, 2))
    check("pause just before the lead", m.transmit_pause_frames(6234, 10000) == (1, 1))
    check("restart for another reason counts nothing",
          m.transmit_pause_frames(300, 10000, restarting=True) == (0, None))
    check("short receive pause moves the fill", m.receive_pause(256, 20.0) == (0, 134, "increment"))
    check("long receive pause counts each byte", m.receive_pause(256, 50.0) == (51, 0, "restart"))
    check("receive slips begin at the fill", m.receive_pause(100, 10.0) == (0, 39, "increment"))
    check("short stop decrements", m.receive_stop(256, 20.0) == (0, "decrement", False))
    check("stop to 481 restarts", m.receive_stop(256, 37.0) == (1, "restart", False))
    check("stop past 512 overruns", m.receive_stop(256, 60.0) == (1, "restart", True))
    check("long stop restarts once", m.receive_stop(256, 150.0) == (1, "restart", True))
    check("overrun after a new data flag", m.receive_stop(256, 150.0, after_new_data=True) == (1, "restart", True))
    check("fill limit skipped after a new data flag", m.receive_stop(256, 37.0, after_new_data=True) == (0, None, False))
    check("restarting container counts no slip", m.receive_stop(256, 150.0, restarting=True)[:2] == (0, None))


# ================================================================
# Mapper's lead
# ================================================================

def read_leads(path):
    measured = {}
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        fields = [int(field) for field in line.split()]
        measured.setdefault(fields[0], {})[fields[1]] = tuple(fields[2:])
    return measured


def test_leads(directory):
    measured = read_leads(os.path.join(directory, "mapper_leads.txt"))
    sweeps = measure_lead.sweeps()
    check("lead measured at every frame length", sorted(measured) == sorted(length for length, _ in sweeps))
    for frame_length, counts in sweeps:
        table = measured.get(frame_length, {})
        wrong = [slots for slots in counts if m.slot_leads(slots, frame_length) != table.get(slots)]
        if wrong:
            print("     F = %d: model and measurement differ at %s slots" % (frame_length, wrong))
        check("lead at F = %d as measured" % frame_length, not wrong)
    check("lead of a two-slot frame's second slot", m.slot_leads(2)[1] == m.LEAD_WORDS)
    check("no lead where the slots do not fit", m.slot_leads(8, 3000) == ())
    check("pause late in a frame at F = C restarts seven slots a frame later",
          m.transmit_pause_restarts(4618 - 4, 10000, 12, 4618)[1] == [2] * 7 + [1] * 5)
    check("pause early in a frame at F = C restarts two slots in that frame",
          m.transmit_pause_restarts(2, 10000, 12, 4618)[1] == [1] * 10 + [0] * 2)


# ================================================================
# Event counters
# ================================================================

def header_and_h1_burst(start):
    """Events of a radio header that drops every container, with a pointer
    event of every container at its H1 in the same cycles."""
    burst = [(start, 0, 0xC0), (start + 1, 0, 0xC1)]
    burst += [(start + 2 + n, 0, (n << 4) | 5) for n in range(12)]
    burst += [(start + 14 + k, 0, (k << 4) | k % 4) for k in range(4)]
    burst += [(start + 3 + 2 * n, 1, (n << 4) | 8) for n in range(12)]
    return burst


def test_counters():
    slip = m.EV_RECEIVE_SLIP
    latency = int(m.COUNT_LATENCY_US * m.CORE_MHZ)

    counters, given = m.receive_pause_slips(200.0)
    check("200 us receive pause at twelve loses no count",
          all(counters.counts[(n << 4) | slip] == given[n] for n in range(12)) and counters.lost == 0)
    check("200 us receive pause sets no overflow", not counters.overflow)
    check("200 us receive pause slips counted within the latency", counters.max_latency <= latency)

    counters, given = m.receive_pause_slips(200.0, bus_mhz=m.CORE_MHZ)
    check("a slip on every core cycle loses no count",
          sum(counters.counts) == sum(given) and counters.max_pending < m.PENDING_MAX)

    bursts = []
    for start in range(1000, 24000, 6000):
        bursts += header_and_h1_burst(start)
    counters, given = m.receive_pause_slips(200.0, bursts=bursts)
    check("bursts during a receive pause lose no count",
          sum(counters.counts) == sum(given) + len(bursts) and counters.lost == 0)
    check("bursts during a receive pause stay within the queue", counters.max_queue < m.QUEUE_ENTRIES)
    check("bursts during a receive pause counted within the latency", counters.max_latency <= latency)

    counters, given = m.receive_pause_slips(200.0, containers=9, bursts=bursts)
    check("200 us receive pause at nine loses no count",
          all(counters.counts[(n << 4) | slip] == given[n] for n in range(9)) and counters.lost == 0)

    counters, given = m.receive_pause_slips(200.0, gather=False, queue_entries=16)
    check("a queue alone loses slips at twelve", counters.lost > 0 and counters.overflow)

    # read-and-clear that meets pending slips
    counters = m.EventCounters()
    address = (4 << 4) | slip
    counters.counts[address] = 100
    for cycle in range(24):
        counters.step([(1, address)] if cycle % 2 == 0 else [],
                      read=(address, True) if cycle == 11 else None)
    first = counters.results[0]
    waiting = counters.pending[4]
    counters.drain()
    counters.step(read=(address, True))
    counters.drain()
    check("read-and-clear meets pending slips", waiting > 0 and first < 112)
    check("pending slips counted in the next read", first + counters.results[1] == 112)

    # soft resets keep pending slips, rst_n clears them
    counters = m.EventCounters()
    for n in range(12):
        counters.step([(1, (n << 4) | slip), (0, (n << 4) | 5)])
    counters.soft_reset()
    counters.drain()
    check("soft reset keeps pending counts",
          all(counters.counts[(n << 4) | slip] == 1 and counters.counts[(n << 4) | 5] == 1 for n in range(12)))
    counters = m.EventCounters()
    for n in range(12):
        counters.step([(1, (n << 4) | slip)])
    counters.reset()
    counters.drain()
    check("rst_n clears pending counts", sum(counters.counts) == 0)

    # saturation of a gathered update
    counters = m.EventCounters()
    counters.counts[address] = m.COUNTER_MAX - 1
    for _ in range(3):
        counters.step([(1, address)])
    counters.drain()
    check("gathered slips saturate the counter", counters.counts[address] == m.COUNTER_MAX)


# ================================================================
# Case files
# ================================================================

def test_cases(directory):
    with tempfile.TemporaryDirectory() as fresh:
        gen_cases.generate(fresh)
        for name in sorted(os.listdir(fresh)):
            committed = os.path.join(directory, name)
            if not os.path.exists(committed):
                check("case file %s present" % name, False)
                continue
            with open(committed) as a, open(os.path.join(fresh, name)) as b:
                check("case file %s matches the model" % name, a.read() == b.read())


def main():
    parser = argparse.ArgumentParser(description="Self-test of the reference model")
    parser.add_argument("--cases", default=os.path.join(HERE, "..", "tests", "cases"),
                        help="folder of case files to compare with the model")
    args = parser.parse_args()
    test_figures()
    test_frames()
    test_overhead()
    test_carried_set()
    test_interpreter()
    test_slot_pointer()
    test_justifier()
    test_pauses()
    test_counters()
    test_leads(args.cases)
    test_cases(args.cases)
    failed = sum(1 for _, ok in results if not ok)
    print("%d passed, %d failed" % (len(results) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
