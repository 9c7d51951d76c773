#!/usr/bin/env python3
# ----------------------------------------------------------------
# gen_cases.py  Writes the testbench case files from the model
# ----------------------------------------------------------------

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import srm_model as m

CONTAINERS = 12
PREAMBLE = 5
FRAMES = 21

# payload modes of the add bus generator
PAYLOAD_NORMAL = 0
PAYLOAD_INC = 1
PAYLOAD_DEC = 2
PAYLOAD_AIS = 3

UNCHECKED = 0xFFFF


# ================================================================
# Pointer word helpers
# ================================================================

def norm(value, n_code=m.N_NORMAL, ss=m.SS_BITS):
    return m.pointer_word(value, n_code, ss)


def ndf(value, n_code=m.N_ENABLED):
    return m.pointer_word(value, n_code)


def inverted(value, i_bits, d_bits):
    """Pointer word with the given numbers of I and D bits inverted."""
    mask = 0
    for bit in [7, 5, 3, 1, 9][:i_bits]:
        mask |= 1 << bit
    for bit in [6, 4, 2, 0, 8][:d_bits]:
        mask |= 1 << bit
    return norm(value ^ mask)


AIS_WORD = 0xFFFF
INVALID_N = m.pointer_word(0, 0b0000)


# ================================================================
# Scenarios, one a container, from the first frame after the preamble
# ================================================================

def flipped(value, mask):
    """NORM word of the value with the bits of the mask inverted."""
    return norm(value ^ mask)


def scenarios():
    """Each scenario: start pointer and the steps after the preamble.

    A step is None (a NORM word), a word, a callable of the accepted
    pointer, "b3" (a NORM word and a B3 error) or (word, "b3"). The
    chip may be built with nine containers, so containers 0 to 8 carry
    every case and 9 to 11 repeat some.
    """
    table = {}

    # voted increments and decrements across the wrap, and a word with
    # three I and three D bits inverted
    table[0] = (781, [
        lambda a: inverted(a, 5, 0), None,
        lambda a: flipped(a, 0x0F8), None,
        lambda a: inverted(a, 0, 5),
        lambda a: flipped(a, 0x0D4), None,
        lambda a: flipped(a, 0x3F0), None,
    ])

    # new data flag, exact, voted, out of range and on the same value,
    # then AIS left on three equal NEW
    table[1] = (200, [
        ndf(500), None,
        ndf(50, 0b1011), None,
        ndf(800), None,
        ndf(50, 0b1101), None,
    ] + [AIS_WORD] * 3 + [norm(77)] * 3 + [None])

    # three-frame rule, and a run broken by a NORM
    table[2] = (300, [
        norm(556), norm(556), norm(556),
        norm(12), norm(12), None, norm(12), None,
    ])

    # AIS entry and return on NDF, then runs cleared by other words
    table[3] = (400, [AIS_WORD] * 4 + [ndf(640), None] +
                [AIS_WORD, AIS_WORD, None, norm(129), norm(129), INVALID_N, norm(129), None])

    # LOP on eight INVALID, return on three NORM
    table[4] = (500, [INVALID_N] * 4 + [norm(900)] * 4 + [None] * 3)

    # LOP on mixed NEW and INVALID, then AIS from LOP
    table[5] = (600, [
        norm(10), INVALID_N, norm(20), norm(20), INVALID_N, norm(30), norm(10), norm(20),
        AIS_WORD, AIS_WORD, AIS_WORD,
    ])

    # B3 errors, counted in NORM and skipped after an NDF, then seven
    # INVALID that keep NORM
    table[6] = (150, [None, "b3", None, None, "b3", None, (ndf(333), "b3"), None] + [INVALID_N] * 7 + [None])

    # tolerated N and SS bits, NDF on the same value, N unreadable
    table[7] = (250, [
        lambda a: norm(a, 0b0111),
        lambda a: norm(a, ss=0b00),
        lambda a: norm(a, ss=0b11),
        lambda a: norm(a, 0b0100),
        lambda a: ndf(a, 0b1101),
        lambda a: norm(a, 0b0011),
        None,
    ])

    # AIS, then LOP on eight INVALID
    table[8] = (350, [AIS_WORD] * 3 + [INVALID_N] * 8)

    # repeats for a chip with twelve containers
    table[9] = (450, [AIS_WORD] * 3 + [norm(77)] * 3 + [None])
    table[10] = (550, [AIS_WORD, AIS_WORD, None, norm(39), norm(39), INVALID_N, norm(39), None])
    table[11] = (700, [lambda a: inverted(a, 5, 0), None, lambda a: inverted(a, 0, 5)] + [INVALID_N] * 7 + [None])
    return table


# ================================================================
# Pointer event case
# ================================================================

def pointer_case():
    """Returns the records, the expected counts and a printable log."""
    table = scenarios()
    records = [[None] * CONTAINERS for _ in range(FRAMES)]
    counts = []
    log = []
    for n in range(CONTAINERS):
        start, steps = table[n]
        interp = m.PointerInterpreter()
        totals = [0] * 8
        b3_exact = True
        true_pointer = start
        states = []
        changes = []
        corrupt = []
        last_event = PREAMBLE
        for frame in range(FRAMES):
            step = None
            if frame >= PREAMBLE and frame - PREAMBLE < len(steps):
                step = steps[frame - PREAMBLE]
            b3 = False
            if isinstance(step, tuple):
                step, b3 = step[0], True
            if step == "b3":
                step, b3 = None, True
            if step is None:
                word = norm(interp.accepted if frame >= PREAMBLE else start)
            elif callable(step):
                word = step(interp.accepted)
            else:
                word = step
            previous_state = interp.state
            kind, events, change = interp.step(word)
            for event in events:
                totals[event] += 1
            if events:
                last_event = frame

            # payload placed where the model says the chip reads it
            payload = PAYLOAD_NORMAL
            if kind == "AIS":
                payload = PAYLOAD_AIS
                if previous_state == m.NORM:
                    b3_exact = False
            elif change == "inc":
                payload = PAYLOAD_INC
            elif change == "dec":
                payload = PAYLOAD_DEC
            if interp.state == m.NORM:
                if change in ("ndf", "new", "enter") and interp.accepted >= m.OFFSETS - 87:
                    b3_exact = False
                true_pointer = interp.accepted
            states.append(interp.state)
            changes.append(change)
            corrupt.append(b3)
            records[frame][n] = (word, payload, b3, true_pointer, interp.state, interp.accepted)
            log.append("frame %2d container %2d word %04x %-7s -> %-4s A=%3d events %s%s" % (
                frame, n, word, kind, m.STATE_NAMES[interp.state], interp.accepted,
                events, " b3" if b3 else ""))

        # a corrupted B3 counts as a block error where the chip checks it
        for frame in range(FRAMES):
            if not corrupt[frame]:
                continue
            pointer = records[frame][n][3]
            in_next = pointer + 87 > m.MAX_POINTER
            checked = (frame > 0 and states[frame - 1] == m.NORM and states[frame] == m.NORM
                       and changes[frame] not in ("ndf", "new", "enter"))
            if in_next:
                if frame + 1 >= FRAMES:
                    checked = False
                else:
                    checked = checked and states[frame + 1] == m.NORM and changes[frame + 1] not in ("ndf", "new", "inc", "dec")
            if checked:
                totals[m.EV_B3] += 1
                last_event = max(last_event, frame + in_next)
        if not b3_exact:
            totals[m.EV_B3] = UNCHECKED
        counts.append(totals + [last_event])
    return records, counts, log


def pack_record(record):
    word, payload, b3, true_pointer, state, accepted = record
    value = word
    value |= payload << 16
    value |= int(b3) << 18
    value |= true_pointer << 19
    value |= state << 29
    value |= accepted << 31
    return value


# ================================================================
# Radio header case
# ================================================================

def header_case():
    vectors = [(0, 0, 0, 0), (7, 0xFFF, 7, 0xFFF), (7, 0xFFF, 6, 0x1FF), (5, 0x00F, 3, 0x001)]
    state = 0x1234
    for _ in range(28):
        state = (state * 1103515245 + 12345) & 0x7FFFFFFF
        vectors.append(((state >> 4) & 7, (state >> 7) & 0xFFF, (state >> 19) & 7, (state >> 3) & 0xFFF))
    lines = []
    for profile, slot_map, next_profile, next_slot_map in vectors:
        words = m.header_words(profile, slot_map, next_profile, next_slot_map)
        lines.append((words[1] << 32) | (words[2] << 16) | words[3])
    return lines


# ================================================================
# Transmit pause case
# ================================================================

TX_PAUSES = [(6750, 300), (10000, 300), (50200, 300), (10000, 6240), (10501, 300)]


def tx_pause_case():
    cases = []
    for words, start in TX_PAUSES:
        slips, frames = m.transmit_pause_frames(start, words)
        cases.append((words, start, slips, frames))
    return cases


# Release 2.0 adds the 10,460-word pause on the two-slot frame and one that
# begins inside the leads of the first three slots of a twelve-slot frame.
# Slots are added, never dropped, between cases, so that no container has
# to leave the carried set during the run. The last pause is 10,363 words
# long, because that phase of the radio frame against the add bus brings
# container 8 back with pointer 1. The short pause after it then leads to
# pointer 0 with a negative justification two frames later.
TX_PAUSES_12 = [(words, start, 2) for words, start in TX_PAUSES] + [(10460, 300, 2), (10363, 6239, 12)]


def tx_pause_case_12():
    cases = []
    for words, start, slots in TX_PAUSES_12:
        slips, restarts = m.transmit_pause_restarts(start, words, slots)
        packed = 0
        for order, frame in enumerate(restarts):
            packed |= frame << (2 * order)
        cases.append((words, start, slips, slots, packed))
    return cases


# ================================================================
# Output
# ================================================================

BANNER = """// ----------------------------------------------------------------
// {name}  {title}
// ----------------------------------------------------------------
// Generated by model/gen_cases.py from model/srm_model.py; do not edit.
"""


def write_case(path, title, first, lines, width):
    name = os.path.basename(path)
    with open(path, "w") as out:
        out.write(BANNER.format(name=name, title=title))
        if first:
            out.write(first)
        for line in lines:
            out.write("%0*x\n" % (width, line))


def generate(directory):
    records, counts, log = pointer_case()
    flat = [pack_record(records[frame][n]) for frame in range(FRAMES) for n in range(CONTAINERS)]
    write_case(
        os.path.join(directory, "ptr_events.hex"),
        "Add pointer words and expected interpreter state",
        "// Record 0 holds the frame count, then frame-major records of\n"
        "// [15:0] H1 H2, [17:16] payload, [18] B3 error, [28:19] J1 offset,\n"
        "// [30:29] state after the word, [40:31] accepted pointer.\n"
        "%011x\n" % FRAMES,
        flat, 11)
    write_case(
        os.path.join(directory, "ptr_counts.hex"),
        "Expected add event counts of the pointer case",
        "// Container-major, codes 0 to 7 (ffff is not checked), then the\n"
        "// frame of the last counted event.\n",
        [value for totals in counts for value in totals], 4)
    headers = header_case()
    write_case(
        os.path.join(directory, "radio_headers.hex"),
        "Radio header words 1 and 2 with their CRC",
        "// [47:32] word 1, [31:16] word 2, [15:0] CRC-16/CCITT.\n"
        "%012x\n" % len(headers),
        headers, 12)
    with open(os.path.join(directory, "tx_pauses.hex"), "w") as out:
        out.write(BANNER.format(name="tx_pauses.hex", title="Modem transmit pauses and their restarts"))
        out.write("// One case a line: pause length in modem words, words of the frame\n"
                  "// taken before it, transmit store slips of each running container,\n"
                  "// frames after the paused one until pointer 1023 (two-slot frame,\n"
                  "// lead of %d words). A zero length ends the list.\n" % m.LEAD_WORDS)
        for case in tx_pause_case() + [(0, 0, 0, 0)]:
            out.write("%08x %08x %08x %08x\n" % case)
    with open(os.path.join(directory, "tx_pauses_12.hex"), "w") as out:
        out.write(BANNER.format(name="tx_pauses_12.hex", title="Modem transmit pauses at up to twelve slots"))
        out.write("// One case a line: pause length in modem words, words of the frame\n"
                  "// taken before it, transmit store slips of each running container,\n"
                  "// slots in the frame (cases of one slot count together), and two bits\n"
                  "// a slot in slot order giving the frame after the paused one in which\n"
                  "// the slot first carries pointer 1023. A zero length ends the list.\n")
        for case in tx_pause_case_12() + [(0, 0, 0, 0, 0)]:
            out.write("%08x %08x %08x %08x %08x\n" % case)
    return log


def main():
    parser = argparse.ArgumentParser(description="Write the testbench case files")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases"))
    parser.add_argument("--log", action="store_true", help="print the pointer case frame by frame")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    log = generate(args.out)
    if args.log:
        print("\n".join(log))


if __name__ == "__main__":
    main()
