#!/usr/bin/env python3
# Kabale-MFE reference model and bench cases

import argparse
import filecmp
import random
import sys
from pathlib import Path

LINKS = 8

# unequal pause segments of the merge case, by mask style
PAUSE_PATTERNS = {"any": 3, "most": 4, "all": 3}
PAUSE_REPLIES = 3000

# late windows of the merge run, two segments to a case file: mask style and
# longest hold of each segment, and the warm-up and window end in cycles
LONG_CASES = [[("most", 120), ("most", 440)], [("any", 440), ("all", 120)]]
LONG_WARM = 300
LONG_END = 20000

# lock windows of the merge run: masks of every link but one, which joins a
# few replies at random, and all-eight masks, each with its longest hold and
# window end in cycles
LOCK_CASES = [("sparse", 596, 17000), ("all", 440, 20000)]
LOCK_LINK = 5
LOCK_SHARE = 0.06

# held-link windows of the merge run: replies that name the held link
# first, then the warm-up and window in cycles under masks without it
HELD_FIRST = 12
HELD_WARM = 200
HELD_WINDOW = 1500

# sparse-link pattern of the merge run: one link named in a quarter of the
# first replies, then masks of six to eight links, and the cycles that the
# bench spends in warm-up, longest hold, settling and window
SPARSE_LINK = 5
SPARSE_SHARE = 0.25
SPARSE_REPLIES = 250
SPARSE_CYCLES = 300 + 550 + 1000 + 4000

# lines held by links 0 to 3 in the last part of the lines case, which
# leaves two of the 128 to the other links
LINES_HELD = 126

# Beat outcomes, as the bench counts them
FIRST_STORED = 1
FIRST_ZERO_MASK = 2
SECOND = 3
SECOND_NO_LAST = 4
DROPPED = 5


class Beat:
    def __init__(self, segment, epoch, gap, last, tag, mask, data):
        self.segment = segment
        self.epoch = epoch
        self.gap = gap
        self.last = last
        self.tag = tag
        self.mask = mask
        self.data = data
        self.outcome = 0


class Delivery:
    def __init__(self, epoch, index, tag, last):
        self.epoch = epoch
        self.index = index
        self.tag = tag
        self.last = last


def deliver(beats):
    """Frame the accepted beat stream and list each link's deliveries in order.

    Beats are given in acceptance order. A new epoch means a core reset came
    before that beat: framing restarts at the first beat, and the rest of the
    old epoch may be lost.
    """
    links = [[] for _ in range(LINKS)]
    state_first = True
    epoch = 0
    mask = 0
    tag = 0
    for index, beat in enumerate(beats):
        if beat.epoch != epoch:
            if beat.epoch < epoch:
                raise ValueError(f"beat {index} goes back to epoch {beat.epoch}")
            epoch = beat.epoch
            state_first = True

        # first beat of a reply, or a stray last beat
        if state_first:
            if beat.last:
                beat.outcome = DROPPED
                continue
            mask = beat.mask
            tag = beat.tag
            beat.outcome = FIRST_STORED if mask else FIRST_ZERO_MASK
            for link in range(LINKS):
                if mask >> link & 1:
                    links[link].append(Delivery(epoch, index, tag, 0))
            state_first = False
            continue

        # second beat, stored whatever in_last says
        beat.outcome = SECOND if beat.last else SECOND_NO_LAST
        for link in range(LINKS):
            if mask >> link & 1:
                links[link].append(Delivery(epoch, index, tag, 1))
        state_first = True
    return links


def counters(beats):
    """Ingress event counts of the last epoch, from the beat outcomes."""
    last_epoch = beats[-1].epoch if beats else 0
    own = [b for b in beats if b.epoch == last_epoch]
    return {
        "REPLIES_STORED": sum(b.outcome == FIRST_STORED for b in own),
        "BEATS_ACCEPTED": len(own),
        "ZERO_MASK": sum(b.outcome == FIRST_ZERO_MASK for b in own),
        "FIRST_BEAT_LAST": sum(b.outcome == DROPPED for b in own),
        "SECOND_BEAT_NO_LAST": sum(b.outcome == SECOND_NO_LAST for b in own),
    }


class Case:
    def __init__(self, name, seed):
        self.name = name
        self.seed = seed
        self.rng = random.Random(seed)
        self.beats = []
        self.segment = 0
        self.epoch = 0
        self.segment_open = True

    def next_segment(self, reset=False):
        self.segment += 1
        self.segment_open = True
        if reset:
            self.epoch += 1

    def beat(self, last, mask, tag=None, gap=0):
        if tag is None:
            tag = self.rng.getrandbits(12)
        data = self.rng.getrandbits(256)

        # a segment starts with no gap, so that its first beat can be offered through a reset
        if self.segment_open:
            gap = 0
            self.segment_open = False
        self.beats.append(Beat(self.segment, self.epoch, gap, last, tag, mask, data))

    def reply(self, mask, gap=0, second_gap=0, last=1):
        self.beat(0, mask, gap=gap)

        # mask and tag of the second beat must be ignored, so make them noise
        self.beat(last, self.rng.getrandbits(8), gap=second_gap)

    def gap(self, style):
        if style == "none":
            return 0
        if style == "light":
            return self.rng.choice([0, 0, 0, 0, 0, 1, 2])
        return self.rng.choice([0, 0, 0, 1, 2, 3, 5, 9])

    def mask(self, style, count=0):
        if style == "random":
            return self.rng.randrange(1, 256)
        if style == "any":
            return self.rng.randrange(256)
        if style == "most":
            mask = 0xFF
            for link in self.rng.sample(range(LINKS), self.rng.randrange(3)):
                mask &= ~(1 << link)
            return mask
        if style == "all":
            return 0xFF
        if style == "single":
            return 1 << self.rng.randrange(LINKS)
        if style == "halves":
            return 0x0F if count % 2 == 0 else 0xF0
        if style == "odd_even":
            return 0x55 if count % 2 == 0 else 0xAA
        if style == "rotate":
            return 1 << count % LINKS
        if style == "mixed":
            return self.mask(self.rng.choice(["random", "all", "single", "halves", "odd_even"]), count)
        raise ValueError(style)

    def stream(self, count, mask_style, gap_style="none"):
        for number in range(count):
            self.reply(self.mask(mask_style, number), self.gap(gap_style), self.gap(gap_style))

    def write(self, folder):
        links = deliver(self.beats)
        header = f"// generated by model/mfe_ref.py, case {self.name}, seed {self.seed}; regenerate with make cases\n"
        if len(self.beats) > 0xFFFF or self.segment > 0xFE or self.epoch > 0xFF:
            raise ValueError(f"case {self.name} is too large for the bench")

        # stimulus: segment, epoch, outcome, gap, last, tag, mask, data
        lines = [header]
        for beat in self.beats:
            lines.append(f"{beat.segment:02x}_{beat.epoch:02x}_{beat.outcome:x}_{beat.gap:02x}_"
                         f"{beat.last:x}_{beat.tag:03x}_{beat.mask:02x}_{beat.data:064x}\n")
        (folder / f"{self.name}.stim").write_text("".join(lines))

        # expected deliveries: link, epoch, beat index, tag, last
        lines = [header]
        for link in range(LINKS):
            for item in links[link]:
                lines.append(f"{link:x}_{item.epoch:02x}_{item.index:04x}_{item.tag:03x}_{item.last:x}\n")
        (folder / f"{self.name}.exp").write_text("".join(lines))
        return links


# Case builders. Segment numbers are those that the bench sends, in order.

def case_workload():
    case = Case("workload", 1)

    # segment 0: one reply into the idle engine, for the latency
    case.reply(0x01)

    # segment 1: the sustained stream, no valid gaps
    case.next_segment()
    for style in ["random", "all", "single", "halves", "odd_even", "random",
                  "single", "all", "halves", "random", "odd_even", "mixed"]:
        case.stream(200, style)
    return case


def case_core_reset():
    case = Case("core_reset", 2)

    # segment 0: traffic that the first reset cuts, with the next beat offered
    case.stream(120, "random", "light")

    # segment 1: ends after the first beat of a reply
    case.next_segment(reset=True)
    case.stream(80, "random", "light")
    case.beat(0, 0x3C)

    # segment 2: its second beat after the reset, dropped as a stray last beat
    case.next_segment(reset=True)
    case.beat(1, 0x00)
    case.stream(60, "random", "light")

    # segment 3: links stalled with beats held when the core is reset
    case.next_segment()
    case.stream(40, "random")

    # segment 4: traffic under the new limits
    case.next_segment(reset=True)
    case.stream(150, "mixed", "light")

    # segment 5: link 0 held, to see its limit of 3
    case.next_segment()
    case.stream(20, "single")
    for _ in range(12):
        case.reply(0x01)

    # segments 6 and 7: traffic before the reset during a counter read
    case.next_segment()
    case.stream(60, "mixed", "light")
    case.next_segment(reset=True)
    case.stream(40, "mixed", "light")

    # segment 8: traffic after the reset that a snapshot waits out
    case.next_segment(reset=True)
    case.stream(100, "mixed", "light")
    return case


def case_ring():
    case = Case("ring", 3)

    # segment 0: background traffic for the ring frames
    case.stream(600, "mixed", "light")

    # segment 1: traffic across a ring reset, at limit 10
    case.next_segment(reset=True)
    case.stream(500, "mixed", "light")

    # segment 2: link 3 held, to see that it keeps its limit of 10
    case.next_segment()
    for _ in range(16):
        case.reply(0x08)

    # segment 3: after the ring reset that met the limit load, link 6 held
    case.next_segment(reset=True)
    for _ in range(16):
        case.reply(0x40)

    # segment 4: closing traffic
    case.next_segment()
    case.stream(200, "mixed", "light")
    return case


def case_errors():
    case = Case("errors", 4)

    # segment 0: misframing and zero masks, written out, then at random
    case.reply(0x03)
    case.beat(1, 0x11)
    case.reply(0x81)
    case.beat(1, 0x22)
    case.beat(1, 0x44)
    case.reply(0x18, last=0)
    case.reply(0x42)
    case.reply(0x00)
    case.reply(0x00, last=0)
    case.beat(1, 0x00)
    case.reply(0xFF, last=0)
    case.reply(0x24)
    for _ in range(300):
        last = 1 if case.rng.random() < 0.3 else 0
        mask = 0 if case.rng.random() < 0.15 else case.rng.randrange(1, 256)
        case.beat(last, mask, gap=case.gap("light"))
    case.beat(0, 0x5A)
    case.beat(1, 0x00)

    # segment 1: link 2 held after the extra credit returns
    case.next_segment()
    for _ in range(20):
        case.reply(0x04)

    # segments 2 and 3: every link held, the line buffer filled twice
    for _ in range(2):
        case.next_segment()
        case.stream(200, "rotate")

    # segment 4: link 1 held under alternating halves, its queue filled
    case.next_segment()
    case.stream(800, "halves")

    # segment 5: link 5 at limit 0 and link 6 at 255
    case.next_segment(reset=True)
    for number in range(20):
        case.reply(0x20 | (1 << (number % 5)))

    # segment 6: link 6 held, to see its limit of 255
    case.next_segment()
    for _ in range(140):
        case.reply(0x40)

    # segment 7: after limits are restored
    case.next_segment(reset=True)
    case.stream(100, "mixed", "light")
    return case


def case_merge():
    case = Case("merge", 5)

    # segment 0: every mask 0xFF, ingress full
    case.stream(900, "all")

    # segments 1 to 10: pause patterns for masks of any value, of six to
    # eight links and of all eight. At one beat per cycle a segment lasts
    # past the warm-up, the longest pause, the settling time and the window
    # of the bench.
    for style, patterns in PAUSE_PATTERNS.items():
        for _ in range(patterns):
            case.next_segment()
            case.stream(PAUSE_REPLIES, style)
    return case


def case_merge_long(number):
    case = Case(f"merge_long_{number}", 11 + number)

    # At one beat per cycle a segment lasts past the warm-up, the longest
    # hold and the end of the window, with eight beats to spare. Four such
    # segments would pass the beat limit of one case, so they take two.
    for index, (style, hold) in enumerate(LONG_CASES[number - 1]):
        if index > 0:
            case.next_segment()
        case.stream((LONG_WARM + hold + LONG_END) // 2 + 4, style)
    return case


def case_merge_lock():
    case = Case("merge_lock", 15)

    # Each segment lasts past the warm-up, the longest hold and the end of
    # its window at one beat per cycle, with eight beats to spare.
    for index, (style, hold, end) in enumerate(LOCK_CASES):
        if index > 0:
            case.next_segment()
        for _ in range((LONG_WARM + hold + end) // 2 + 4):
            if style == "sparse":
                mask = 0xFF & ~(1 << LOCK_LINK)
                if case.rng.random() < LOCK_SHARE:
                    mask |= 1 << LOCK_LINK
            else:
                mask = case.mask(style)
            case.reply(mask)
    return case


def case_merge_held():
    case = Case("merge_held", 14)

    # segments 0 to 7, one for each held link: its first replies use up its
    # credits and leave the rest in its queue, and then no mask names it
    for held in range(LINKS):
        if held > 0:
            case.next_segment()
        for _ in range(HELD_FIRST):
            case.reply(1 << held | case.mask("random"))
        for number in range((HELD_WARM + HELD_WINDOW) // 2 + 8):
            case.reply(case.mask("mixed", number) & ~(1 << held))

    # segment 8, after a core reset: the sparse link among all the others,
    # then six to eight links
    case.next_segment(reset=True)
    for number in range(SPARSE_CYCLES // 2 + 8):
        if number < SPARSE_REPLIES:
            mask = 0xFF & ~(1 << SPARSE_LINK)
            if case.rng.random() < SPARSE_SHARE:
                mask |= 1 << SPARSE_LINK
        else:
            mask = case.mask("most")
        case.reply(mask)
    return case


def case_multicast():
    case = Case("multicast", 6)

    # segment 0: back-to-back replies to one link, mixed with others
    mask = 0x01
    for _ in range(500):
        roll = case.rng.random()
        if roll < 0.45:
            pass
        elif roll < 0.75:
            mask = 1 << case.rng.randrange(LINKS)
        else:
            mask = case.rng.randrange(1, 256)
        case.reply(mask)

    # segment 1: all eight links in every mask
    case.next_segment()
    case.stream(600, "all")

    # segment 2: all eight at limit 6, the shortest limit for full rate
    case.next_segment(reset=True)
    case.stream(500, "all")
    return case


def case_random(seed):
    case = Case(f"random_{seed}", 100 + seed)
    styles = ["random", "all", "single", "halves", "odd_even", "mixed", "rotate"]

    # segment 0 comes after the reset that loads random limits
    case.epoch = 1
    for number in range(10):
        if number > 0:
            case.next_segment(reset=case.rng.random() < 0.35)
        case.stream(case.rng.randrange(60, 160), case.rng.choice(styles),
                    case.rng.choice(["none", "light", "heavy"]))

        # end some segments between the beats of a reply
        if case.rng.random() < 0.3 and number < 9:
            case.beat(0, case.mask("random"))
    return case


def case_model_bypass():
    case = Case("model_bypass", 8)

    # after the reset that loads CREDIT_LIMIT1 = 2; for each mask and credit
    # delay one calibration pass, then F offered at 13 offsets around D
    case.epoch = 1
    for mask in (0x02, 0x03):
        for delay in range(1, 5):
            for offset in range(14):
                if (mask, delay, offset) != (0x02, 1, 0):
                    case.next_segment()
                for number in range(6):
                    first_gap = 1 if number == 4 else 0
                    second_gap = 3 if number == 4 else 0
                    case.beat(0, mask, tag=0xA + number, gap=first_gap)
                    case.beat(1, case.rng.getrandbits(8), gap=second_gap)
    return case


def case_model_resets():
    case = Case("model_resets", 9)

    # credit return across a reset, inside the rule: R1, then R2 and R3
    case.epoch = 1
    case.reply(0x02)
    case.next_segment(reset=True)
    case.reply(0x02)
    case.reply(0x02)

    # outside the rule: the same with a late return
    case.next_segment()
    case.reply(0x02)
    case.next_segment(reset=True)
    case.reply(0x02)
    case.reply(0x02)

    # limit written during the load, for ring edges 0 to 9: a reset to load
    # 2, a reset with the write, traffic, a reset that loads 1, traffic
    case.epoch = 4
    for _ in range(10):
        case.next_segment()
        case.epoch += 2
        for _ in range(4):
            case.reply(0x02)
        case.next_segment(reset=True)
        for _ in range(4):
            case.reply(0x02)

    # link 0 at limit 0 stalls the engine; the rest is dropped at the reset
    case.next_segment(reset=True)
    for number in range(200):
        case.reply(0x01 if number % 2 == 0 else 0x02)
    case.next_segment(reset=True)
    for number in range(40):
        case.reply(0x01 if number % 2 == 0 else 0x02)
    return case


def case_model_ring_reset():
    case = Case("model_ring_reset", 10)

    # for ring edges 0 to 8: a reset to load 2, then a reset met by a ring reset
    case.epoch = 2
    for number in range(9):
        if number > 0:
            case.next_segment()
            case.epoch += 2
        for _ in range(20):
            case.reply(0x02)
    return case


def case_lines():
    case = Case("lines", 11)

    # segments 0 to 3: links 0 to 3 and then 4 to 7 free every line of a
    # partial fill that the other four hold, and then the buffer is filled
    # with every link held
    for running in (0x0F, 0xF0):
        if running != 0x0F:
            case.next_segment()
        held = [link for link in range(LINKS) if not running >> link & 1]
        for number in range(110):
            case.reply(running | 1 << held[number % len(held)])
        case.next_segment()
        case.stream(200, "rotate")

    # segments 4 and 5: every other reply held on links 0 to 3, so that one
    # bank pair fills while the other recycles, and then the other way round.
    # A gap before each second beat lets in_ready fall while that beat is due
    # whenever its first beat took the last free line.
    for held_parity in (0, 1):
        case.next_segment()
        for number in range(340):
            base = 0 if number % 2 == held_parity else 4
            case.reply(1 << (base + number // 2 % 4), second_gap=1)

    # segments 6 and 7: links 0 to 3 take 126 lines beyond the 8 replies that
    # each receiver holds, and links 4 to 7 then run through the last two
    case.next_segment()
    for number in range(LINES_HELD + 4 * 8):
        case.reply(1 << number % 4)
    case.next_segment()
    for number in range(600):
        case.reply(case.rng.randrange(1, 16) << 4, second_gap=1)
    return case


def build_cases():
    return [case_workload(), case_core_reset(), case_ring(), case_errors(),
            case_merge(), case_merge_long(1), case_merge_long(2), case_merge_lock(), case_merge_held(),
            case_multicast(),
            case_random(1), case_random(2), case_model_bypass(), case_model_resets(),
            case_model_ring_reset(), case_lines()]


def main():
    parser = argparse.ArgumentParser(description="Write the bench cases from the reference model.")
    parser.add_argument("--out", default="tests/cases", help="folder for the case files")
    parser.add_argument("--check", metavar="FOLDER", help="compare the written files with this folder")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for case in build_cases():
        links = case.write(out)
        count = counters(case.beats)
        print(f"case {case.name}: {len(case.beats)} beats, {case.segment + 1} segments, "
              f"{case.epoch + 1} epochs, deliveries {[len(l) for l in links]}, last epoch {count}")

    if args.check:
        names = sorted(p.name for p in out.iterdir() if p.suffix in (".stim", ".exp"))
        committed = Path(args.check)
        differ = [n for n in names if not (committed / n).exists() or not filecmp.cmp(out / n, committed / n, shallow=False)]
        stale = [p.name for p in committed.iterdir() if p.suffix in (".stim", ".exp") and p.name not in names]
        for name in differ:
            print(f"differs from the committed case: {name}")
        for name in stale:
            print(f"committed case no longer generated: {name}")
        if differ or stale:
            return 1
        print("cases match the committed files")
    return 0


if __name__ == "__main__":
    sys.exit(main())
