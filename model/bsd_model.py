# Transaction-level reference model of the beam search decoder
import math

BEAM = 8
LANES = 16
STREAMS = 4
SCORE_MIN = -524288
SCORE_MAX = 524287
TABLE = [int(math.floor(1024 * math.log(1 + math.exp(-i / 8)) + 0.5)) for i in range(64)]
ERROR_IDLE = 1
ERROR_LENGTH = 2
ERROR_RETURN = 3
ERROR_RETURN_LENGTH = 4
ERROR_QUEUE = 5
ERROR_CODE = 6


def sat(value):
    return max(SCORE_MIN, min(SCORE_MAX, value))


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def log_add(a, b, revision="A"):
    d = abs(a - b)
    index = d >> 7 if revision == "A" else (d + 64) >> 7
    return sat(max(a, b) + (TABLE[index] if index < 64 else 0))


def hash_step(h, label):
    for j in range(10):
        b = (h ^ (label >> j)) & 1
        h = (h >> 1) ^ (0xEDB88320 if b else 0)
    return h


def state_tag(stream, count, index, word):
    tag = (0x5A << 24) | (stream << 22) | ((count & 0x3FF) << 12) | ((index & 0xFF) << 4) | (word & 0xF)
    value = 0
    for k in range(8):
        value |= (tag ^ (k << 29)) << (32 * k)
    return value


def label_word(stream, frame, label):
    return (stream << 28) | ((frame & 0xFF) << 20) | (label & 0x3FF)


def end_word(stream):
    return (1 << 30) | (stream << 28)


def error_word(stream, code):
    return (2 << 30) | (stream << 28) | code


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


class Stream:
    def __init__(self, index):
        self.index = index
        self.state = "idle"
        self.queue = []
        self.pending_end = False
        self.hyps = []
        self.frame = 0
        self.sent = 0
        self.pointers = {}
        self.masked = set()
        self.mask_frame = None


class Model:
    """Decoder seen at its ports, one transaction at a time.

    Gathers are answered by the NPU model with state_tag words, so a state is
    (stream, return count, index) and the bench checks parents by that tag.
    """

    def __init__(self, revision="A"):
        self.revision = revision
        self.reset()

    def reset(self):
        self.streams = [Stream(s) for s in range(STREAMS)]
        self.return_count = [0] * STREAMS
        self.gathers = []
        self.transcript = [[] for _ in range(STREAMS)]
        self.errors = [[] for _ in range(STREAMS)]
        self.held = []

    # error queue of four is never filled by the cases, so it is not modelled
    def error(self, stream, code):
        self.errors[stream].append(error_word(stream, code))

    # commands
    def command(self, stream, code):
        entry = self.streams[stream]
        if code not in (1, 2):
            self.error(stream, ERROR_CODE)
            return
        if len(entry.queue) >= 2:
            self.error(stream, ERROR_QUEUE)
            return
        entry.queue.append(code)
        self.settle()

    def settle(self):
        changed = True
        while changed:
            changed = False
            for entry in self.streams:
                if entry.pending_end and entry.state in ("init", "ready"):
                    entry.pending_end = False
                    self.flush(entry)
                    changed = True
                elif entry.pending_end and entry.state == "idle":
                    entry.pending_end = False
                if not entry.queue:
                    continue
                head = entry.queue[0]
                if head == 2 and entry.state in ("init", "ready"):
                    entry.queue.pop(0)
                    self.flush(entry)
                    changed = True
                elif head == 2 and entry.state == "idle":
                    entry.queue.pop(0)
                    changed = True
                elif head == 1 and entry.state == "idle":
                    entry.queue.pop(0)
                    self.start(entry)
                    changed = True
                elif head == 1 and entry.state in ("init", "ready"):
                    self.flush(entry)
                    changed = True
            if self.held:
                pending = self.held
                self.held = []
                for item in pending:
                    self.return_in(*item, retry=True)

    def start(self, entry):
        entry.state = "init"
        entry.hyps = [Hypothesis(0, 0xFFFFFFFF, 0, 0, 0xFFFFFFFF, None)]
        entry.frame = 0
        entry.sent = 0
        entry.pointers = {}
        entry.masked = set()

    def flush(self, entry):
        last = entry.frame - 1
        if last >= entry.sent:
            self.commit(entry, last, entry.sent, last)
        self.transcript[entry.index].append(end_word(entry.index))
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
                self.transcript[entry.index].append(label_word(entry.index, frame, label))
        entry.sent = upto + 1

    # returns
    def return_in(self, stream, length, retry=False):
        entry = self.streams[stream]
        if not retry:
            count = self.return_count[stream]
            self.return_count[stream] += 1
        else:
            count = length[1]
            length = length[0]
        if entry.state == "init":
            expected = 8
        elif entry.state == "busy" and entry.gathered and self.gathers_done_head(stream):
            expected = 8 * BEAM
        elif entry.queue:
            self.held.append((stream, (length, count)))
            return
        else:
            self.error(stream, ERROR_RETURN)
            if entry.state != "idle":
                entry.pending_end = True
                self.settle()
            return
        if length != expected:
            self.error(stream, ERROR_RETURN_LENGTH)
            if entry.state == "busy":
                entry.state = "ready"
            entry.pending_end = True
            self.settle()
            return
        for j, hyp in enumerate(entry.hyps):
            hyp.state = (stream, count, j)
        entry.state = "ready"
        entry.gathered = False
        self.settle()

    def gathers_done_head(self, stream):
        return True

    def auto_return(self, stream):
        self.return_in(stream, 8 * BEAM)

    # frames
    def frame(self, stream, beats, last_flag=True):
        """beats: list of 16-lane lists of signed log-probabilities."""
        entry = self.streams[stream]
        n = len(entry.hyps) if entry.state == "ready" else None
        if entry.state != "ready":
            self.error(stream, ERROR_IDLE)
            return None
        if len(beats) != 1 + 64 * n or not last_flag:
            self.error(stream, ERROR_LENGTH)
            return None
        self.merge(entry, beats)
        entry.state = "busy"
        entry.gathered = True
        self.gathers.append((stream, [(j, hyp.state, hyp.blank, hyp.label) for j, hyp in enumerate(entry.hyps)]))
        self.auto_return(stream)
        return True

    def merge(self, entry, beats):
        t = entry.frame
        old = entry.hyps
        n = len(old)
        active = [h not in entry.masked for h in range(n)]
        candidates = {}
        for h in range(n):
            if not active[h]:
                continue
            base = old[h].score
            candidates[("blank", h)] = [sat(base + beats[0][h]), h, 0, h, True, old[h].last_label]
            for label in range(64 * LANES):
                beat = 1 + 64 * h + label // 16
                lane = label % 16
                candidates[("label", h, label)] = [sat(base + beats[beat][lane]), lane, beat, h, False, label]
        for b in range(n):
            link = old[b].link
            if link is None or not active[b] or not active[link[0]]:
                continue
            a, label = link
            joined = candidates.pop(("label", a, label))
            blank = candidates.pop(("blank", b))
            candidates[("blank", b)] = [log_add(joined[0], blank[0], self.revision), joined[1], joined[2], b, True, old[b].last_label]
        ranked = sorted(candidates.values(), key=lambda c: (-c[0], c[1], c[2]))[:BEAM]
        best = ranked[0][0]
        new = []
        pointers = []
        for score, lane, beat, parent, blank, label in ranked:
            source = old[parent]
            if blank:
                hyp = Hypothesis(sat(score - best), source.hash, source.length, source.last_label, source.prefix_hash, source.state)
            else:
                hyp = Hypothesis(sat(score - best), hash_step(source.hash, label), source.length + 1, label, source.hash, source.state)
            hyp.parent = parent
            hyp.blank = blank
            hyp.label = 0 if blank else label
            hyp.ancestors = dict(source.ancestors)
            hyp.ancestors[t] = len(new)
            new.append(hyp)
            pointers.append((parent, blank, hyp.label))
        for b, hyp_b in enumerate(new):
            if hyp_b.length < 1:
                continue
            for a, hyp_a in enumerate(new):
                if hyp_b.length == hyp_a.length + 1 and hyp_b.prefix_hash == hyp_a.hash:
                    hyp_b.link = (a, hyp_b.last_label)
                    break
        for hyp in new:
            hyp.ancestors = {f: i for f, i in hyp.ancestors.items() if f > t - 128}
        entry.pointers[t] = pointers
        entry.hyps = new
        entry.masked = set()
        if t % 32 == 31 and t >= 127:
            anchor = new[0].ancestors[t - 96]
            entry.masked = {j for j, hyp in enumerate(new) if hyp.ancestors[t - 96] != anchor}
        entry.frame = t + 1
        if t % 32 == 31 and t + 1 - entry.sent >= 128:
            self.commit(entry, t, entry.sent, entry.sent + 31)
