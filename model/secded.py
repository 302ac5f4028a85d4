def parity(value):
    return bin(value).count("1") & 1


class Hsiao:
    def __init__(self, data_width, row_masks):
        self.data_width = data_width
        self.check_width = len(row_masks)
        self.row_masks = tuple(row_masks)
        self.columns = tuple(
            sum(((mask >> column) & 1) << row for row, mask in enumerate(row_masks))
            for column in range(data_width)
        )
        self.column_of = {syndrome: column for column, syndrome in enumerate(self.columns)}

    def encode(self, data):
        check = 0
        for row, mask in enumerate(self.row_masks):
            check |= parity(data & mask) << row
        return check

    def decode(self, data, check):
        """Return (corrected data, single_error, double_error)."""
        syndrome = self.encode(data) ^ check
        if syndrome == 0:
            return data, False, False
        if syndrome in self.column_of:
            return data ^ (1 << self.column_of[syndrome]), True, False
        if syndrome & (syndrome - 1) == 0:
            return data, True, False
        return data, False, True


# row masks exactly as in joiner_secded64_encode and joiner_secded64_decode
SECDED64 = Hsiao(64, (
    0xF104_2258_44B1_2CB7,
    0xE308_44A8_8952_555B,
    0xC710_8931_1264_9A6D,
    0x8F21_11C2_2388_E38E,
    0x1F42_1E04_3C0F_03F0,
    0x3E83_E007_C00F_FC00,
    0x7CFC_0007_FFF0_0000,
    0xF8FF_FFF8_0000_0000,
))

# row masks exactly as in joiner_secded13_encode and joiner_secded13_decode
SECDED13 = Hsiao(13, (
    0x01B7,
    0x04DB,
    0x0A6D,
    0x130E,
    0x1C70,
    0x1F80,
))


def encode64(data):
    return SECDED64.encode(data)


def decode64(data, check):
    return SECDED64.decode(data, check)


def encode13(data):
    return SECDED13.encode(data)


def decode13(data, check):
    return SECDED13.decode(data, check)
