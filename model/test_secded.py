#!/usr/bin/env python3
import random
import sys

import secded

SEED = 7321
WORDS_64 = 300
DOUBLE_WORDS_64 = 12
DOUBLE_WORDS_13 = 64


class Tally:
    def __init__(self):
        self.passed = 0
        self.failed = 0
        self.messages = []

    def expect(self, condition, message):
        if condition:
            self.passed += 1
            return
        self.failed += 1
        if len(self.messages) < 10:
            self.messages.append(message)


def flip(code, data, check, position):
    if position < code.data_width:
        return data ^ (1 << position), check
    return data, check ^ (1 << (position - code.data_width))


def check_matrix(code, name, tally):
    columns = list(code.columns)
    units = [1 << row for row in range(code.check_width)]
    tally.expect(all(bin(column).count("1") % 2 == 1 for column in columns),
                 f"{name}: a column of even weight")
    tally.expect(all(bin(column).count("1") >= 3 for column in columns),
                 f"{name}: a column of weight 1")
    tally.expect(len(set(columns + units)) == len(columns) + len(units),
                 f"{name}: two equal columns")


def check_words(code, name, words, double_words, tally):
    width = code.data_width + code.check_width
    for index, data in enumerate(words):
        check = code.encode(data)
        tally.expect(code.decode(data, check) == (data, False, False),
                     f"{name}: clean word {data:x} not clean")

        for position in range(width):
            bad_data, bad_check = flip(code, data, check, position)
            result = code.decode(bad_data, bad_check)
            tally.expect(result == (data, True, False),
                         f"{name}: word {data:x} bit {position} gave {result}")

        if index >= double_words:
            continue
        for first in range(width):
            for second in range(first + 1, width):
                bad_data, bad_check = flip(code, data, check, first)
                bad_data, bad_check = flip(code, bad_data, bad_check, second)
                result = code.decode(bad_data, bad_check)
                tally.expect(not result[1] and result[2],
                             f"{name}: word {data:x} bits {first} {second} gave {result}")


def main():
    generator = random.Random(SEED)
    tally = Tally()

    check_matrix(secded.SECDED64, "secded64", tally)
    check_matrix(secded.SECDED13, "secded13", tally)

    words_64 = [0, (1 << 64) - 1, 0x5555_5555_5555_5555, 0xAAAA_AAAA_AAAA_AAAA]
    words_64 += [generator.getrandbits(64) for _ in range(WORDS_64)]
    check_words(secded.SECDED64, "secded64", words_64, DOUBLE_WORDS_64, tally)

    # every 13-bit word, double errors on a spread of them
    words_13 = list(range(1 << 13))
    generator.shuffle(words_13)
    check_words(secded.SECDED13, "secded13", words_13, DOUBLE_WORDS_13, tally)

    for message in tally.messages:
        print(message)
    print(f"{tally.passed} passed, {tally.failed} failed")
    return 1 if tally.failed or tally.passed == 0 else 0


if __name__ == "__main__":
    sys.exit(main())
