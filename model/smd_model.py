# Shell index reference model

import argparse
import sys
from functools import lru_cache
from pathlib import Path

RINGS = 24
MAX_BOUND = 23
VALUES = 4
BANKS = 8
SLOTS = 3
SLOT_WORDS = 72
BANK_WORDS = 256
WORD_BITS = 64
ENTRY_BITS = 42
ENTRY_MASK = (1 << ENTRY_BITS) - 1


@lru_cache(maxsize=None)
def N(length, weight):
    """Count sequences of `length` rings (values 0 to 3) whose sum is at most `weight`."""
    if weight < 0:
        return 0
    if length == 0:
        return 1
    return sum(N(length - 1, weight - value) for value in range(VALUES))


def build_table(rings=RINGS, max_bound=MAX_BOUND):
    """Return T[p][r][v] for p < rings, 0 <= r <= max_bound, 0 <= v <= 3 (v = 0 is zero)."""
    table = []
    for position in range(rings):
        tail = rings - 1 - position
        rows = []
        for remaining in range(max_bound + 1):
            row = [0]
            for value in range(1, VALUES):
                row.append(sum(N(tail, remaining - u) for u in range(value)))
            rows.append(row)
        table.append(rows)
    return table


@lru_cache(maxsize=1)
def standard_table():
    return build_table()


def ring_values(frame, rings=RINGS):
    return [(frame >> (2 * position)) & 3 for position in range(rings)]


def frame_from_values(values):
    frame = 0
    for position, value in enumerate(values):
        frame |= (value & 3) << (2 * position)
    return frame


def nonzero_mask(frame, rings=RINGS):
    mask = 0
    for position, value in enumerate(ring_values(frame, rings)):
        if value:
            mask |= 1 << position
    return mask


def remaining_weights(values, bound):
    """Remaining weight r[p] = bound - (v[0] + ... + v[p-1]) for every ring."""
    weights = []
    prefix = 0
    for value in values:
        weights.append(bound - prefix)
        prefix += value
    return weights


def shell_index(values, bound, table=None):
    """Return (overflow, index) of a frame given as a list of ring values."""
    if table is None:
        table = standard_table()
    if sum(values) > bound:
        return True, 0
    index = 0
    for position, (value, remaining) in enumerate(zip(values, remaining_weights(values, bound))):
        if value:
            index += table[position][remaining][value]
    return False, index & ENTRY_MASK


def frame_index(frame, bound=MAX_BOUND, table=None):
    """Return (overflow, index) of a 48-bit ring frame."""
    if not 0 <= bound <= MAX_BOUND:
        raise ValueError(f"bound {bound} is outside 0 to {MAX_BOUND}")
    return shell_index(ring_values(frame), bound, table)


# Table placement in the banks

def table_bank(position):
    return position % BANKS


def table_word(position, remaining, value):
    return SLOT_WORDS * (position // BANKS) + 3 * remaining + (value - 1)


def bank_images(table=None):
    """Return eight lists of 256 words, as firmware loads them."""
    if table is None:
        table = standard_table()
    images = [[0] * BANK_WORDS for _ in range(BANKS)]
    for position in range(RINGS):
        for remaining in range(MAX_BOUND + 1):
            for value in range(1, VALUES):
                entry = table[position][remaining][value]
                if entry >> ENTRY_BITS:
                    raise ValueError(f"entry T[{position}][{remaining}][{value}] needs more than {ENTRY_BITS} bits")
                images[table_bank(position)][table_word(position, remaining, value)] = entry
    return images


@lru_cache(maxsize=1)
def standard_images():
    """Bank images of the standard table. Shared between callers, so never modify them."""
    return bank_images()


def lookups(frame, bound=MAX_BOUND):
    """Return the (position, bank, word) of each table read an in-bound frame makes, in ring order."""
    values = ring_values(frame)
    if sum(values) > bound:
        return []
    reads = []
    for position, (value, remaining) in enumerate(zip(values, remaining_weights(values, bound))):
        if value:
            reads.append((position, table_bank(position), table_word(position, remaining, value)))
    return reads


def image_index(frame, bound, images):
    """Return (overflow, index) as the datapath sums it from the bank images."""
    values = ring_values(frame)
    if sum(values) > bound:
        return True, 0
    index = 0
    for _, bank, word in lookups(frame, bound):
        index = (index + (images[bank][word] & ENTRY_MASK)) & ENTRY_MASK
    return False, index


# Hex files

def write_memh(path, words, digits, title=None):
    path = Path(path)
    with path.open("w") as stream:
        if title:
            stream.write(f"// {title}\n")
        for word in words:
            stream.write(f"{word:0{digits}x}\n")


def read_memh(path):
    """Return the words of a $readmemh file, skipping comments and blank lines."""
    words = []
    for line in Path(path).read_text().splitlines():
        text = line.split("//", 1)[0].strip()
        for token in text.split():
            if token.startswith("@"):
                raise ValueError(f"{path}: address records are not supported")
            words.append(int(token.replace("_", ""), 16))
    return words


def write_bank_images(folder, table=None):
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    paths = []
    for bank, image in enumerate(bank_images(table)):
        path = folder / f"table_bank{bank}.memh"
        write_memh(path, image, WORD_BITS // 4, f"shell table, bank {bank}, 256 words of 64 bits")
        paths.append(path)
    return paths


# Command line

def command_images(arguments):
    for path in write_bank_images(arguments.folder):
        print(f"wrote {path}")
    return 0


def command_index(arguments):
    for text in arguments.frames:
        frame = int(text, 0)
        overflow, index = frame_index(frame, arguments.bound)
        print(f"{frame:012x} bound {arguments.bound}: overflow {int(overflow)} index {index} (0x{index:011x})")
    return 0


def command_expect(arguments):
    frames = read_memh(arguments.frames)
    for number, frame in enumerate(frames):
        overflow, index = frame_index(frame, arguments.bound)
        print(f"{number} {frame:012x} {int(overflow)} {index:011x}")
    return 0


def main(argv=None):
    parser = argparse.ArgumentParser(prog="smd_model", description="Shell index reference model")
    commands = parser.add_subparsers(dest="command", required=True)

    images = commands.add_parser("images", help="write the eight bank images as $readmemh files")
    images.add_argument("folder")
    images.set_defaults(run=command_images)

    index = commands.add_parser("index", help="print the index of ring frames")
    index.add_argument("frames", nargs="+", help="48-bit frames, such as 0x000000555555")
    index.add_argument("--bound", type=int, default=MAX_BOUND)
    index.set_defaults(run=command_index)

    expect = commands.add_parser("expect", help="print number, frame, overflow and index for a frame file")
    expect.add_argument("frames", help="$readmemh file of 48-bit frames")
    expect.add_argument("--bound", type=int, default=MAX_BOUND)
    expect.set_defaults(run=command_expect)

    arguments = parser.parse_args(argv)
    return arguments.run(arguments)


if __name__ == "__main__":
    sys.exit(main())
