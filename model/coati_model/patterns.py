# Pattern set builders

from .trie import ENTRY_MASK, LABELS, NODES, PATTERN_IDS, TOTAL_LEVELS


class TrieBudget:
    """Tracks prefixes and children so that a set is grown only with patterns that still load."""

    def __init__(self):
        self.prefixes = [set() for _ in range(TOTAL_LEVELS + 1)]
        self.children = {}
        self.patterns = {}

    def fits(self, text):
        if not 1 <= len(text) <= TOTAL_LEVELS or text in self.patterns:
            return False
        added = {}
        for length in range(1, len(text) + 1):
            prefix = text[:length]
            if prefix in self.prefixes[length]:
                continue
            if len(self.prefixes[length]) + 1 > NODES:
                return False
            if length > 1:
                parent = prefix[:-1]
                used = len(self.children.get(parent, ())) + added.get(parent, 0)
                if used + 1 > LABELS:
                    return False
                added[parent] = added.get(parent, 0) + 1
        return True

    def add(self, text, pattern_id):
        if not self.fits(text):
            return False
        for length in range(1, len(text) + 1):
            prefix = text[:length]
            self.prefixes[length].add(prefix)
            if length > 1:
                self.children.setdefault(prefix[:-1], set()).add(prefix[-1])
        self.patterns[text] = pattern_id
        return True

    def items(self):
        return sorted(self.patterns.items())


def random_pattern_set(rng, alphabet, count, min_length=1, max_length=TOTAL_LEVELS, ids=None, required=(),
                       tries=20):
    """Up to count random patterns over alphabet that load together, with distinct IDs.

    The required patterns are placed first.
    """
    budget = TrieBudget()
    ids = list(range(PATTERN_IDS)) if ids is None else list(ids)
    rng.shuffle(ids)
    for text in required:
        if not budget.add(bytes(text), ids.pop()):
            raise ValueError(f"required pattern {text!r} does not load")
    for _ in range(count * tries):
        if len(budget.patterns) == count or not ids:
            break
        length = rng.randint(min_length, max_length)
        text = bytes(rng.choice(alphabet) for _ in range(length))
        if budget.fits(text):
            budget.add(text, ids.pop())
    return budget.items()


def entry_table(rng):
    """A pattern table of random 39-bit entries, none of them the reserved value."""
    table = []
    for _ in range(PATTERN_IDS):
        value = rng.getrandbits(39)
        table.append(value if value != ENTRY_MASK else 0)
    return table
