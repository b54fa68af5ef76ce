# Transaction-level reference model of the beam search decoder
import heapq
import math
import os
import re

PARAMS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "bsd_params.vh")
BEAM_RANGE = range(6, 9)


def read_beam(path=PARAMS):
    with open(path) as f:
        found = re.findall(r"^\s*localparam\s+integer\s+BEAM\s*=\s*(\d+)\s*;", f.read(), re.MULTILINE)
    if len(found) != 1:
        raise ValueError("%s: expected one 'localparam integer BEAM = N;' line, found %d" % (path, len(found)))
    beam = int(found[0])
    if beam not in BEAM_RANGE:
        raise ValueError("%s: BEAM %d is outside 6 to 8" % (path, beam))
    return beam


BEAM = read_beam()
LANES = 16
STREAMS = 4
LABELS = 1024
RING = 256
GROUP = 32
LAG = 128
PRUNE_DISTANCE = 96
ERROR_QUEUE = 4
SCORE_MIN = -524288
SCORE_MAX = 524287
EMPTY_HASH = 0xFFFFFFFF
TABLE = [int(math.floor(1024 * math.log(1 + math.exp(-i / 8)) + 0.5)) for i in range(64)]

COMMAND_START = 0x01
COMMAND_END = 0x02
ERROR_NOT_READY = 1
ERROR_FRAME_LENGTH = 2
ERROR_RETURN = 3
ERROR_RETURN_LENGTH = 4
ERROR_QUEUE_FULL = 5
ERROR_COMMAND = 6


class ModelError(Exception):
    pass


def sat(value):
    return max(SCORE_MIN, min(SCORE_MAX, value))


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def log_add(a, b, revision="A"):
    d = abs(a - b)
    index = d >> 7 if revision == "A" else (d + 64) >> 7
    return sat(max(a, b) + (TABLE[index] if index < len(TABLE) else 0))


def hash_step(h, label):
    for j in range(10):
        b = (h ^ (label >> j)) & 1
        h = (h >> 1) ^ (0xEDB88320 if b else 0)
    return h


# transcript words
def label_word(stream, frame, label):
    return (stream << 28) | ((frame % RING) << 20) | (label & 0x3FF)


def end_word(stream):
    return (1 << 30) | (stream << 28)


def error_word(stream, code):
    return (2 << 30) | (stream << 28) | code


def overrun_word(stream, frame):
    return (3 << 30) | (stream << 28) | ((frame % RING) << 20) | GROUP


class Hypothesis:
    def __init__(self, score, hash_value, length, last_label, prefix_hash, state):
        self.score = score
        self.hash = hash_value
        self.length = length
        self.last_label = last_label
        self.prefix_hash = prefix_hash
        self.state = state
        self.link = None
        self.ancestors = {}
        self.parent = 0
        self.blank = True
        self.label = 0


class Stream:
    def __init__(self, index):
        self.index = index
        self.state = "idle"
        self.queue = []
        self.end_pending = False
        self.hyps = []
        self.frame = 0
        self.sent = 0
        self.pointers = {}
        self.masked = set()
        self.commit_due = False
        self.walking = False
        self.return_length = []


class Model:
    """The decoder as seen at its ports, one transaction at a time.

    The NPU side answers every gather with words that name (stream, return
    count, hypothesis), so a state in the model is that tuple. The caller
    tells the model when state_out is held (no gather can finish) and when
    the transcript is blocked with a full FIFO (no word can be handed over).
    """

    def __init__(self, revision="A", links=True, pruning=True, beam=None):
        self.beam = BEAM if beam is None else beam
        self.revision = revision
        self.links = links
        self.pruning = pruning
        self.stats = {"links": 0, "ties": 0, "cut_ties": 0, "lane_ties": 0, "beat_ties": 0, "overruns": 0,
                      "errors_lost": 0, "masked": 0, "widest_mask": 0, "walks_cut": 0, "shared_links": 0}
        self.reset()

    def reset(self):
        self.streams = [Stream(s) for s in range(STREAMS)]
        self.return_count = [0] * STREAMS
        self.gathers = []
        self.gather_order = []
        self.awaiting = []
        self.returns = []
        self.transcript = [[] for _ in range(STREAMS)]
        self.errors = [[] for _ in range(STREAMS)]
        self.error_queue = []
        self.waiting_words = [[] for _ in range(STREAMS)]
        self.hold = False
        self.blocked = False
        self.discarding = False

    # errors
    def error(self, stream, code):
        if not self.blocked:
            self.errors[stream].append(error_word(stream, code))
        elif len(self.error_queue) < ERROR_QUEUE:
            self.error_queue.append(error_word(stream, code))
        else:
            self.stats["errors_lost"] += 1

    def emit(self, stream, word):
        if self.blocked:
            self.waiting_words[stream].append(word)
        else:
            self.transcript[stream].append(word)

    # transcript blocked with the FIFO full
    def block_transcript(self):
        self.blocked = True

    def release_transcript(self, walking=False):
        """With walking set, the caller releases the transcript just before a merge of each stream with a walk due,
        so that the walk starts once the waiting words are gone and is still running when that merge comes."""
        self.blocked = False
        for word in self.error_queue:
            self.errors[(word >> 28) & 3].append(word)
        self.error_queue = []
        for entry in self.streams:
            self.transcript[entry.index].extend(self.waiting_words[entry.index])
            self.waiting_words[entry.index] = []
            if entry.state == "flush":
                self.finish_flush(entry)
            elif entry.commit_due and walking:
                entry.commit_due = False
                entry.walking = True
            elif entry.commit_due:
                raise ModelError("stream %d has a commit backlog after the transcript was blocked" % entry.index)
        self.settle()

    # state_out held low
    def hold_gathers(self):
        self.hold = True

    def release_gathers(self):
        self.hold = False
        self.run_gathers()
        self.settle()

    def run_gathers(self):
        while self.gather_order and not self.hold:
            stream = self.gather_order.pop(0)
            entry = self.streams[stream]
            self.awaiting.append(stream)
            length = entry.return_length.pop(0) if entry.return_length else 8 * self.beam
            if isinstance(length, tuple):
                self.return_run_on(stream, *length)
            else:
                self.return_in(stream, length)

    # commands
    def command(self, stream, code):
        entry = self.streams[stream]
        if code not in (COMMAND_START, COMMAND_END):
            self.error(stream, ERROR_COMMAND)
            return
        if len(entry.queue) >= 2:
            self.error(stream, ERROR_QUEUE_FULL)
            return
        entry.queue.append(code)
        self.settle()

    def settle(self):
        changed = True
        while changed:
            changed = False
            for entry in self.streams:
                if entry.end_pending and entry.state in ("init", "ready"):
                    entry.end_pending = False
                    self.flush(entry)
                    changed = True
                    continue
                if entry.end_pending and entry.state == "idle":
                    entry.end_pending = False
                if not entry.queue:
                    continue
                head = entry.queue[0]
                if head == COMMAND_END and entry.state in ("init", "ready"):
                    entry.queue.pop(0)
                    self.flush(entry)
                    changed = True
                elif head == COMMAND_END and entry.state == "idle":
                    entry.queue.pop(0)
                    changed = True
                elif head == COMMAND_START and entry.state == "idle":
                    entry.queue.pop(0)
                    self.start(entry)
                    changed = True
                elif head == COMMAND_START and entry.state in ("init", "ready"):
                    self.flush(entry)
                    changed = True
            if self.take_returns():
                changed = True

    def start(self, entry):
        entry.state = "init"
        entry.hyps = [Hypothesis(0, EMPTY_HASH, 0, 0, EMPTY_HASH, None)]
        entry.frame = 0
        entry.sent = 0
        entry.pointers = {}
        entry.masked = set()
        entry.commit_due = False

    def flush(self, entry):
        entry.state = "flush"
        if not self.blocked:
            self.finish_flush(entry)

    def finish_flush(self, entry):
        last = entry.frame - 1
        if last >= entry.sent:
            self.commit(entry, last, entry.sent, last)
        self.transcript[entry.index].append(end_word(entry.index))
        entry.commit_due = False
        entry.state = "idle"

    # traceback
    def path(self, entry, last, first):
        index = 0
        path = {}
        for frame in range(last, first - 1, -1):
            path[frame] = index
            index = entry.pointers[frame][index][0]
        return path

    def commit(self, entry, last, first, upto):
        path = self.path(entry, last, first)
        for frame in range(first, upto + 1):
            parent, blank, label = entry.pointers[frame][path[frame]]
            if not blank:
                self.emit(entry.index, label_word(entry.index, frame, label))
        entry.sent = upto + 1

    def traceback_busy(self):
        """While the transcript is blocked, a walk can hand every label to the FIFO only if nothing waits before it.

        The model takes the FIFO to have room for one group of labels but not for a flush or a second group, so a
        walk behind waiting words or a flush keeps running until the release, and an overrun of its stream
        cancels it.
        """
        return any(self.waiting_words) or any(entry.state == "flush" for entry in self.streams)

    # returns, taken in the order the NPU sends them
    def return_in(self, stream, length):
        self.returns.append((stream, length, self.return_count[stream]))
        self.return_count[stream] += 1
        self.take_returns()
        self.settle()

    def return_run_on(self, stream, length, follower):
        """A return without tlast, followed at once by an 8-beat return of follower, which ends both."""
        self.return_count[follower] += 1
        self.return_in(stream, length + 8)

    def take_returns(self):
        taken = False
        while self.returns:
            stream, length, count = self.returns[0]
            entry = self.streams[stream]
            if entry.state == "init":
                expected = 8
            elif entry.state == "busy" and self.awaiting[:1] == [stream]:
                expected = 8 * self.beam
            elif entry.queue:
                return taken
            else:
                self.returns.pop(0)
                self.error(stream, ERROR_RETURN)
                if entry.state != "idle":
                    entry.end_pending = True
                taken = True
                continue
            self.returns.pop(0)
            taken = True
            if entry.state == "busy":
                entry.state = "ready"
                self.awaiting.pop(0)
            if length != expected:
                self.error(stream, ERROR_RETURN_LENGTH)
                entry.end_pending = True
                continue
            for j, hyp in enumerate(entry.hyps):
                hyp.state = (stream, count, j)
            entry.state = "ready"
        return taken

    # frames
    def frame(self, stream, beats, last_flag=True):
        """beats: list of 16-lane lists of signed log-probabilities.

        Returns True when the frame is merged.
        """
        if self.discarding:
            if last_flag:
                self.discarding = False
            return False
        entry = self.streams[stream]
        if entry.state != "ready":
            if not last_flag:
                raise ModelError("frame for a stream not in ready needs a tlast")
            self.error(stream, ERROR_NOT_READY)
            return False
        n = len(entry.hyps)
        if len(beats) != 1 + 64 * n or not last_flag:
            if len(beats) < 1 + 64 * n and not last_flag:
                raise ModelError("short frame without tlast runs into the next one")
            self.error(stream, ERROR_FRAME_LENGTH)
            if not last_flag:
                self.discarding = True
            return False
        self.merge(entry, beats)
        entry.state = "busy"
        self.gathers.append((stream, [(j, hyp.state, hyp.blank, hyp.label) for j, hyp in enumerate(entry.hyps)]))
        self.gather_order.append(stream)
        self.run_gathers()
        self.settle()
        return True

    def candidates(self, entry, beats):
        old = entry.hyps
        n = len(old)
        active = [h not in entry.masked for h in range(n)]
        self.stats["masked"] += n - sum(active)
        table = {}
        for h in range(n):
            if not active[h]:
                continue
            base = old[h].score
            table[("blank", h)] = [sat(base + beats[0][h]), h, 0, h, True]
            for label in range(LABELS):
                beat = 1 + 64 * h + label // LANES
                lane = label % LANES
                table[("label", h, label)] = [sat(base + beats[beat][lane]), lane, beat, h, False, label]
        # Of several links on one (A, l), only the highest B takes (A, l), and the blank of a lower B stays its own.
        used = {}
        for b in range(n):
            link = old[b].link
            if link is None or not self.links or not active[b] or not active[link[0]]:
                continue
            if link in used:
                self.stats["shared_links"] += 1
            used[link] = b
        for (a, label), b in used.items():
            joined = table.pop(("label", a, label))
            blank = table.pop(("blank", b))
            table[("blank", b)] = [log_add(joined[0], blank[0], self.revision), joined[1], joined[2], b, True]
            self.stats["links"] += 1
        return table

    def merge(self, entry, beats):
        t = entry.frame
        old = entry.hyps
        table = self.candidates(entry, beats)
        ranked = heapq.nsmallest(self.beam + 1, table.values(), key=lambda c: (-c[0], c[1], c[2]))
        if any(ranked[k][0] == ranked[k + 1][0] for k in range(self.beam)):
            self.stats["ties"] += 1
        if ranked[self.beam - 1][0] == ranked[self.beam][0]:
            self.stats["cut_ties"] += 1
        for upper, lower in zip(ranked[:self.beam], ranked[1:self.beam + 1]):
            if upper[0] == lower[0]:
                self.stats["lane_ties" if upper[1] != lower[1] else "beat_ties"] += 1
        ranked = ranked[:self.beam]
        best = ranked[0][0]
        new = []
        pointers = []
        for candidate in ranked:
            score, parent, blank = candidate[0], candidate[3], candidate[4]
            source = old[parent]
            if blank:
                hyp = Hypothesis(sat(score - best), source.hash, source.length, source.last_label, source.prefix_hash, source.state)
                hyp.label = 0
            else:
                label = candidate[5]
                hyp = Hypothesis(sat(score - best), hash_step(source.hash, label), source.length + 1, label, source.hash, source.state)
                hyp.label = label
            hyp.parent = parent
            hyp.blank = blank
            hyp.ancestors = {f: i for f, i in source.ancestors.items() if f > t - LAG}
            hyp.ancestors[t] = len(new)
            new.append(hyp)
            pointers.append((parent, blank, hyp.label))

        # links for the next frame; the lowest index wins when several could be A
        for hyp_b in new:
            if hyp_b.length < 1:
                continue
            for a, hyp_a in enumerate(new):
                if hyp_b.length == hyp_a.length + 1 and hyp_b.prefix_hash == hyp_a.hash:
                    hyp_b.link = (a, hyp_b.last_label)
                    break

        # a merge that would overwrite an unsent frame drops the oldest group
        if t >= RING and t - RING >= entry.sent:
            if not self.blocked and not entry.walking:
                raise ModelError("overrun with a free transcript")
            self.emit(entry.index, overrun_word(entry.index, entry.sent))
            entry.sent += GROUP
            self.stats["overruns"] += 1
            if entry.walking:
                entry.walking = False
                self.stats["walks_cut"] += 1
        if entry.walking:
            raise ModelError("stream %d: a walk that no overrun cuts ends at a time the model does not know" % entry.index)
        entry.pointers[t] = pointers
        entry.pointers.pop(t - RING, None)
        entry.hyps = new
        entry.masked = set()
        if t % GROUP == GROUP - 1 and t >= LAG - 1 and self.pruning:
            anchor = new[0].ancestors[t - PRUNE_DISTANCE]
            entry.masked = {j for j, hyp in enumerate(new) if hyp.ancestors[t - PRUNE_DISTANCE] != anchor}
            self.stats["widest_mask"] = max(self.stats["widest_mask"], len(entry.masked))
        entry.frame = t + 1
        # a walk with the FIFO to itself finishes, and its group counts as sent
        if t % GROUP == GROUP - 1 and t + 1 - entry.sent >= LAG:
            if self.blocked and self.traceback_busy():
                entry.commit_due = True
            else:
                self.commit(entry, t, entry.sent, entry.sent + GROUP - 1)
