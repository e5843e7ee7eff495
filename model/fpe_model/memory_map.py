BANKS = 16
WORDS = 256
SLOTS = 4


def bank(row, column):
    a = row & 63
    b = column & 63
    return (a ^ b ^ (((a ^ b) >> 4) << 2)) & 15


def address(row, column):
    return ((row & 63) << 2) | ((column & 63) >> 4)


def slot(row, column):
    return ((row >> 6) << 1) | (column >> 6)


def location(row, column):
    return bank(row, column), address(row, column), slot(row, column)
