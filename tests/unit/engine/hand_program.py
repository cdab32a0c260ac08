from engine import (Instr, Stream, UNIT_SLOT0, UNIT_SLOT1, UNIT_SCALAR, UNIT_CONTROL,
                    OPA_REG, OPA_OPV, OPA_ONE, RFILT_NO_HEAD, RFILT_HEAD_ONLY,
                    DEST_BANK, DEST_SUM, DEST_SPLIT, SSIGN_PLUS, SSIGN_MINUS,
                    SOP_MAC, SOP_ADD, SOP_SUB, SOP_REAL, SOP_RECIP, SOP_OPV, SOP_LDR,
                    SOP_LDB, SOP_STB, SOP_CHK, SOP_SLICE, SOP_MUL,
                    LDSEL_HEAD, LDSEL_TAIL, LDSEL_INDEX, COP_END)


def end(start):
    return Instr("end", start=start, unit=UNIT_CONTROL, cop=COP_END)


def early():
    return [
        Instr("filter", start=0, unit=UNIT_SLOT0, no=1, nk=20, opa=OPA_REG, idx_a=1,
              rfilt=RFILT_NO_HEAD, b=Stream(16, 0, 1), dest=DEST_SUM, sdst=4),
        Instr("heads", start=0, unit=UNIT_SCALAR, sop=SOP_LDR, n=9, sd=10, ldsel=LDSEL_HEAD),
        Instr("copy", start=2, unit=UNIT_SLOT1, no=5, nk=1, each=1, opa=OPA_ONE, neg=1,
              b=Stream(0x200, 2, 0), d=Stream(0x201, 2, 0, ext=1)),
        Instr("vector", start=12, unit=UNIT_SCALAR, sop=SOP_OPV, n=9, sa=10, ia=1, opv_slot=1,
              opv_index=0, sexpo=1),
        Instr("split", start=28, unit=UNIT_SLOT0, no=4, nk=3, opa=OPA_REG, idx_a=0, xs=1,
              conj_a=1, hold_b=1, b=Stream(0x20, 2, 0), add_en=1, c=Stream(0x21, 2, 0),
              dest=DEST_SPLIT, sdst=20, soff=4, sadd=10, ssign=SSIGN_PLUS),
        Instr("update", start=30, unit=UNIT_SLOT1, no=2, nk=9, opa=OPA_OPV, idx_a=1, expo=1,
              conj_b=1, b=Stream(0x240, 16, 2), d=Stream(0x241, 2, 0)),
        Instr("vector0", start=50, unit=UNIT_SCALAR, sop=SOP_OPV, n=8, sa=20, ia=1, opv_slot=0,
              opv_index=1, sexpo=2, sneg=1),
        Instr("dot", start=60, unit=UNIT_SCALAR, sop=SOP_MAC, n=4, sa=20, sb=24, ia=1, ib=1, sc=4, sd=28,
              sexpo=2),
        Instr("store", start=75, unit=UNIT_SCALAR, sop=SOP_STB, n=9, sa=10, ldsel=LDSEL_INDEX,
              lbase=0x300),
        end(95),
    ]


def final():
    return [
        Instr("newest", start=0, unit=UNIT_SLOT0, no=1, nk=20, opa=OPA_REG, idx_a=1,
              rfilt=RFILT_HEAD_ONLY, b=Stream(16, 0, 1), dest=DEST_SUM, sdst=5, sadd=4,
              ssign=SSIGN_PLUS),
        Instr("slice", start=30, unit=UNIT_SCALAR, sop=SOP_SLICE, sa=5, sd=6, n=1),
        end(40),
    ]


def rls():
    return [
        Instr("load", start=0, unit=UNIT_SCALAR, sop=SOP_LDB, n=9, sd=0, ldsel=LDSEL_INDEX,
              lbase=0x300),
        Instr("tails", start=12, unit=UNIT_SLOT1, no=4, nk=1, each=1, opa=OPA_REG, idx_a=0,
              xs=1, b=Stream(0x20, 2, 0), d=Stream(0x205, 2, 0)),
        Instr("sum", start=20, unit=UNIT_SCALAR, sop=SOP_SUB, n=4, sa=0, sb=10, ia=1, ib=1, sd=12),
        Instr("energy", start=25, unit=UNIT_SCALAR, sop=SOP_MAC, n=4, sa=20, sb=20, ia=1, ib=1,
              sconj_b=1, sc=31, sd=27, sexpo=3),
        Instr("recip", start=35, unit=UNIT_SCALAR, sop=SOP_RECIP, n=1, sa=27, sd=29),
        Instr("check", start=50, unit=UNIT_SCALAR, sop=SOP_CHK, n=1, sa=29),
        Instr("gain", start=53, unit=UNIT_SLOT0, no=3, nk=9, opa=OPA_OPV, idx_a=1, expo=0,
              b=Stream(0x000, 0, 2, rel=1), add_en=1, c=Stream(0x001, 2, 0, rel=1),
              d=Stream(0x001, 2, 0, rel=1)),
        Instr("swap", start=55, unit=UNIT_SLOT1, no=8, nk=1, each=1, opa=OPA_ONE, neg=1,
              b=Stream(0x201, 2, 0, rel=1), d=Stream(0x200, 2, 0, rel=1)),
        Instr("scale", start=53, unit=UNIT_SCALAR, sop=SOP_MUL, n=4, sa=12, sb=0, ia=1, ib=1,
              sd=16, sexpo=1),
        Instr("forget", start=70, unit=UNIT_SCALAR, sop=SOP_MUL, n=2, sa=16, ia=1, sb=30, ib=1,
              sd=24, sexpo=1),
        end(95),
    ]


def segments(fault=None):
    """The hand program, or a copy with one scheduling fault the RTL checks must report."""
    program = {"EARLY": early(), "FINAL": final(), "RLS": rls()}
    if fault == "bank":
        program["EARLY"].insert(1, Instr("clash", start=0, unit=UNIT_SLOT1, no=1, nk=2, opa=OPA_ONE,
                                         b=Stream(0x40, 0, 2), d=Stream(0x241, 0, 0)))
    elif fault == "overlap":
        program["FINAL"].insert(1, Instr("overlap", start=10, unit=UNIT_SLOT0, no=1, nk=4, opa=OPA_ONE,
                                         b=Stream(0x241, 0, 0), d=Stream(0x243, 0, 0)))
    return program


def default_word(bank, row):
    """A recognisable, non-zero pattern of small W24 values."""
    real = ((bank * 7919 + row * 104729) % 65536) - 32768
    imag = ((bank * 15485 + row * 7727) % 65536) - 32768
    return ((imag & 0xFFFFFF) << 24) | (real & 0xFFFFFF)
