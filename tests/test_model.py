#!/usr/bin/env python3
import os
import sys
import traceback

sys.dont_write_bytecode = True
HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, '..', 'model'))
sys.path.insert(0, HERE)

import rcb_model as model
from rcb_model import CSI_PART1, CSI_PART2, HARQ_ACK, UL_SCH
from gen_cases import Setup, dmrs_masks, ldpc_code, model_kinds, uci_layout

CHECKS = []


def check(function):
    CHECKS.append(function)
    return function


def config(setup, changes=None):
    regs = setup.registers()
    regs.update(changes or {})
    return model.Config(regs)


# REPETITIONS (38.214 section 6.1.2.1)

@check
def rv_follows_rv_id():
    cfg = config(Setup(ldpc_code(2, 40), qm=2, msc=12, s=0, l=7, k=2, rv_id=2))
    assert [rep.rv for rep in model.schedule(cfg)] == [2, 3]


@check
def omitted_part_keeps_its_number():
    cfg = config(Setup(ldpc_code(2, 40), qm=2, msc=12, s=1, l=6, k=3, rv_id=0, uci_mask=0b1100))
    got = [(rep.n, rep.slot, rep.first_symbol, rep.length, rep.rv, rep.omitted, rep.uci)
           for rep in model.schedule(cfg)]
    assert got == [(0, 0, 1, 6, 0, False, False),
                   (1, 0, 7, 6, 2, False, False),
                   (2, 0, 13, 1, 3, True, False),
                   (3, 1, 0, 5, 1, False, True)], got


@check
def one_symbol_kept_when_l_is_one():
    cfg = config(Setup(ldpc_code(2, 40), qm=2, msc=12, s=3, l=1, k=2))
    assert [(rep.length, rep.omitted) for rep in model.schedule(cfg)] == [(1, False), (1, False)]


@check
def invalid_symbols_split():
    cfg = config(Setup(ldpc_code(2, 40), qm=2, msc=12, s=0, l=14, k=1, dmrs=dmrs_masks(1),
                       invalid={0: 1 << 5}))
    first, second = model.schedule(cfg)
    assert (first.length, first.data_symbols) == (5, [1, 2, 3])
    assert (second.first_symbol, second.length, second.data_symbols) == (6, 8, [7, 8, 9, 10, 11, 13])


# COMMIT CHECKS

@check
def commit_rejects():
    setup = Setup(ldpc_code(2, 40), qm=2, msc=24, s=0, l=4, k=2)
    assert model.commit_errors(config(setup)) == []
    assert model.commit_errors(config(setup, {model.NCB: 8193}))
    assert model.commit_errors(config(setup, {model.FORMAT: 2 | 2 << 4 | 24 << 16}))
    assert model.commit_errors(config(setup, {model.UCI_BASE0: 4}))
    assert model.commit_errors(config(setup, {model.FILLER: 300 | 100 << 16}))
    assert model.commit_errors(config(setup, {model.K0_RV: 350}))
    block = model.Block()
    for address, value in setup.registers().items():
        block.write(address, value)
    block.write(model.NCB, 8193)
    assert not block.commit(2) and block.status() == model.REJECTED


# LDPC CODE AND K0 (38.212 section 5.4.2.1, Table 5.4.2.1-2)

@check
def k0_table():
    code = ldpc_code(2, 1600)
    assert (code.zc, code.ncb, code.fill_len) == (160, 8000, 0)
    assert code.k0 == [0, 2080, 4000, 6880]
    code = ldpc_code(1, 2640)
    assert (code.zc, code.ncb) == (120, 7920)
    assert code.k0 == [0, 2040, 3960, 6720]
    code = ldpc_code(2, 90)
    assert (code.zc, code.ncb, code.fill_start, code.fill_len) == (15, 750, 60, 60)
    assert code.k0 == [0, 195, 375, 645]


@check
def k0_and_row_pointers():
    # NCB 750 with filler 60 to 119, so N' = 690 and K0 375 of RV 2 is 315 compressed.
    cfg = config(Setup(ldpc_code(2, 90), qm=2, msc=12, s=0, l=4, k=1))
    assert cfg.ncb_compressed == 690
    assert model.compressed_position(cfg, 375) == 315
    assert model.compressed_position(cfg, 100) == 60
    assert model.row_pointers(cfg, 2, 400) == [315, 25]
    assert model.ulsch_soft_bit(cfg, 2, 400, 1, 0) == 25
    assert model.ulsch_soft_bit(cfg, 2, 400, 1, 40) == 125
    assert model.ulsch_soft_bit(cfg, 2, 400, 0, 374) == 749
    assert model.ulsch_soft_bit(cfg, 2, 400, 0, 375) == 0


def forward_rate_matching(ncb, fill_start, fill_len, k0, e, qm):
    # Bit selection and bit interleaving of 38.212 sections 5.4.2.1 and 5.4.2.2, run forwards.
    selected = []
    j = 0
    while len(selected) < e:
        position = (k0 + j) % ncb
        if not fill_start <= position < fill_start + fill_len:
            selected.append(position)
        j += 1
    r = e // qm
    return [selected[i * r + re] for re in range(r) for i in range(qm)]


@check
def placement_matches_rate_matching():
    for code, qm, msc, symbols in ((ldpc_code(2, 90), 6, 36, 5),
                                  (ldpc_code(2, 150, ncb=520), 4, 12, 10),
                                  (ldpc_code(1, 200), 8, 24, 3)):
        cfg = config(Setup(code, qm=qm, msc=msc, s=0, l=symbols + 1, k=1))
        r = msc * symbols
        for rv in range(4):
            expected = forward_rate_matching(code.ncb, code.fill_start, code.fill_len, code.k0[rv], r * qm, qm)
            got = [model.ulsch_soft_bit(cfg, rv, r, i, j) for j in range(r) for i in range(qm)]
            assert got == expected, (code, rv)


# RESOURCE ELEMENTS (38.212 section 6.2.7)

def review_case():
    layout = uci_layout(120, 3, 2, ack_bits=12, csi1_bits=60, csi2_bits=300, reserved_bits=12)
    cfg = config(Setup(ldpc_code(2, 160), qm=2, msc=120, s=0, l=4, k=2, uci_mask=0b01, layout=layout,
                       bases=(0, 16, 80)))
    return layout, cfg


@check
def reserved_review_case():
    layout, cfg = review_case()
    assert (layout.count, layout.step) == ({HARQ_ACK: 6, CSI_PART1: 30, CSI_PART2: 150},
                                           {HARQ_ACK: 20, CSI_PART1: 3, CSI_PART2: 2})
    assert (layout.rsv_count, layout.rsv_step) == (6, 1)
    first = model.schedule(cfg)[0]
    symbols = model.classify_repetition(cfg, first)
    punctured = [(k, re) for k, re in enumerate(symbols[0]) if re.punctured is not None]
    assert [k for k, _ in punctured] == [0, 20, 40, 60, 80, 100]
    assert all(re.kind == HARQ_ACK and re.punctured == CSI_PART2 for _, re in punctured)
    assert [re.index for _, re in punctured] == list(range(6))
    assert [re.punctured_index for _, re in punctured] == [0, 13, 27, 41, 54, 70]
    assert sum(re.kind == CSI_PART2 for symbol in symbols for re in symbol) == 144
    assert sum(re.kind == UL_SCH for symbol in symbols for re in symbol) == 180
    assert model.ulsch_length(cfg, first) == 180


@check
def classes_match_standard_layout():
    for arguments in ((24, 5, 4, 40, 104, 76, 0), (48, 3, 2, 48, 48, 0, 0), (36, 4, 4, 24, 40, 80, 48),
                      (12, 4, 2, 8, 30, 20, 32)):
        msc, symbols, qm, ack, csi1, csi2, reserved = arguments
        layout = uci_layout(msc, symbols, qm, ack, csi1, csi2, reserved)
        cfg = config(Setup(ldpc_code(2, 40), qm=qm, msc=msc, s=0, l=symbols + 1, k=1, uci_mask=1,
                           layout=layout))
        assert model_kinds(cfg, model.schedule(cfg)[0]) == layout.kinds, arguments


@check
def uci_positions():
    layout, cfg = review_case()
    transmission = model.Transmission(cfg)
    targets = transmission.symbols[0].targets
    assert targets[0:2] == [('uci', 0), ('uci', 1)]
    assert targets[2:4] == [('uci', 16), ('uci', 17)]
    assert targets[40:42] == [('uci', 2), ('uci', 3)]


# COMBINING AND DRAINS

@check
def two_hits_in_stream_order():
    # R = N' = 240, so both bits of an RE hit one soft bit.
    block = model.Block()
    for address, value in Setup(ldpc_code(2, 40, ncb=270), qm=2, msc=120, s=0, l=3, k=1).registers().items():
        block.write(address, value)
    assert block.commit(2)
    cfg = block.config()
    first = model.ulsch_soft_bit(cfg, 0, 240, 0, 0)
    second = model.ulsch_soft_bit(cfg, 0, 240, 0, 1)
    assert model.ulsch_soft_bit(cfg, 0, 240, 1, 0) == first
    block.ulsch[0][first] = 100
    block.ulsch[0][second] = 100
    block.beat(0, 1, 0, 0, 16, [100, -100, -100, 100] + [0] * 12)
    assert (block.ulsch[0][first], block.ulsch[0][second]) == (27, 100)
    assert model.saturate(-128 - 1) == -128


@check
def demapper_beats_cut_symbols():
    cfg = config(Setup(ldpc_code(2, 40), qm=6, msc=12, s=0, l=2, k=1))
    transmission = model.Transmission(cfg)
    beats = model.demapper_beats(transmission, list(range(72)))
    assert [(b.subcarrier, b.bit, b.count) for b in beats] == [(0, 0, 16), (2, 4, 16), (5, 2, 16), (8, 0, 16),
                                                               (10, 4, 8)]
    assert beats[4].llrs == list(range(64, 72))


@check
def drain_lengths_and_padding():
    block = model.Block()
    for address, value in Setup(ldpc_code(2, 90), qm=2, msc=12, s=0, l=2, k=1).registers().items():
        block.write(address, value)
    assert block.commit(3)
    block.send(model.demapper_beats(block.active.transmission, [0] * 24))
    block.ulsch[1] = [5] * model.ULSCH_SIZE
    drained = block.ldpc_drain(1)
    assert len(drained) == 47 and [last for _, last in drained].count(1) == 1 and drained[-1][1] == 1
    assert drained[3][0] == int('00' * 4 + '05' * 12, 16)
    assert drained[4][0] == 0
    assert drained[-1][0] == int('00' * 2 + '05' * 14, 16)
    assert block.uci_drain(1, HARQ_ACK) == [(0, 1)]
    assert block.uci_drain(1, 3) == [(0, 1)]


@check
def busy_low_while_commit_waits():
    block = model.Block()
    busy = model.CTX0_BUSY | model.CTX1_BUSY
    for address, value in Setup(ldpc_code(2, 40), qm=2, msc=24, s=0, l=4, k=2).registers().items():
        block.write(address, value)
    assert block.hold_commit(3)
    assert block.status() == model.PENDING
    assert block.status_mask() & busy == busy
    block.write(model.NCB, 300)
    assert block.config().ncb != 300
    assert block.release_commit()
    assert block.status() == model.ACTIVE | model.CTX1_BUSY
    assert block.status_mask() & busy == busy


def main():
    passed = failed = 0
    for function in CHECKS:
        try:
            function()
            passed += 1
        except Exception:
            failed += 1
            print('FAIL %s' % function.__name__)
            traceback.print_exc(limit=2, file=sys.stdout)
    print('%d passed, %d failed' % (passed, failed))
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
