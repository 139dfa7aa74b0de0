#!/usr/bin/env python3
# ============================================================================
# cw_bit_check.py : table A words that set control word bit 54
# ============================================================================

import argparse
import os
import sys

MEMORY_TABLE_A = 1
SAT_HALT_BIT = 54
SCRIPT_LOAD, SCRIPT_HOST = 4, 5


class Unreadable(Exception):
    pass


def read_words(path):
    words = []
    with open(path) as source:
        for number, line in enumerate(source, 1):
            text = line.strip()
            if not text or text.startswith("//"):
                continue
            if len(text) > 8 or any(c not in "0123456789abcdefABCDEF" for c in text):
                raise Unreadable(f"{path} line {number}: '{text}' is not a 32-bit hex word")
            words.append(int(text, 16))
    return words


class Loader:
    """Host words as the loader takes them, keeping the table A writes.

    The half of a table entry is index bit 0, which neither the deep-memory
    derivative's bit 7 nor any index wrap changes, so one reading holds for
    every configuration."""

    def __init__(self):
        self.reset()
        self.written = []

    def reset(self):
        self.memory = 0
        self.index = 0
        self.remaining = 0

    def word(self, word, where):
        if self.remaining == 0:
            self.memory = word >> 29
            self.index = ((word >> 19) & 0x3FF) | ((word >> 7) & 1) << 10
            self.remaining = (word >> 8) & 0x7FF
            return
        if self.memory == MEMORY_TABLE_A:
            self.written.append((where, (self.index & 0x1FF) >> 1, self.index & 1, word))
        self.index = (self.index + 1) % 2048
        self.remaining -= 1


def check_folder(folder):
    """Table A writes of a case: host.hex, then the host rows of script.hex."""
    host_path = os.path.join(folder, "host.hex")
    if not os.path.isfile(host_path):
        raise Unreadable(f"{folder} has no host.hex")
    loader = Loader()
    host = read_words(host_path)
    for number, word in enumerate(host):
        loader.word(word, f"host.hex word {number}")
    read = len(host)

    script_path = os.path.join(folder, "script.hex")
    if os.path.isfile(script_path):
        script = read_words(script_path)
        if len(script) % 5:
            raise Unreadable(f"{script_path} does not hold rows of five words")
        for row in range(len(script) // 5):
            kind, word = script[5 * row], script[5 * row + 1]
            if kind == SCRIPT_LOAD:
                loader.reset()
            elif kind == SCRIPT_HOST:
                loader.word(word, f"script.hex row {row}")
                read += 1
    return read, loader.written


def released_folders(cases):
    if not os.path.isdir(cases):
        raise Unreadable(f"{cases} is not a folder")
    folders = [os.path.join(cases, name) for name in sorted(os.listdir(cases))
               if os.path.isdir(os.path.join(cases, name)) and not name.startswith("eco3_")]
    if not folders:
        raise Unreadable(f"{cases} holds no case folder")
    return folders


def main():
    parser = argparse.ArgumentParser(
        description="Fail when a case writes a table A word with control word bit 54 set")
    parser.add_argument("folders", nargs="*",
                        help="case folders; by default every folder of --cases but eco3_*")
    parser.add_argument("--cases", default="tests/cases", help="folder of the case folders")
    args = parser.parse_args()

    try:
        folders = args.folders or released_folders(args.cases)
        totals = [0, 0, 0]
        set_words = []
        print(f"{'case':24} {'host words':>10} {'table A words':>14} {'upper halves':>13} {'bit 54 set':>11}")
        for folder in folders:
            read, written = check_folder(folder)
            upper = [entry for entry in written if entry[2] == 1]
            hits = [entry for entry in upper if entry[3] >> (SAT_HALT_BIT - 32) & 1]
            print(f"{os.path.basename(folder.rstrip('/')):24} {read:10} {len(written):14} "
                  f"{len(upper):13} {len(hits):11}")
            totals[0] += read
            totals[1] += len(written)
            totals[2] += len(upper)
            set_words += [(folder, *hit) for hit in hits]
    except (Unreadable, OSError) as error:
        sys.exit(f"cw_bit_check: {error}")

    print(f"{len(folders)} case folders, {totals[0]} host words, {totals[1]} table A words "
          f"written, {totals[2]} of them bits 63:32")
    for folder, where, entry, _, word in set_words:
        print(f"cw_bit_check: {folder} {where}: table A entry {entry} bits 63:32 = {word:08x} "
              f"sets bit {SAT_HALT_BIT}")
    if set_words:
        print(f"cw_bit_check: FAIL, {len(set_words)} table A words set bit {SAT_HALT_BIT}")
        return 1
    print(f"cw_bit_check: PASS, no table A word sets bit {SAT_HALT_BIT}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
