import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

import nto_model as nto  # noqa: E402

SLOT_BASE = 0x12_0800_0000
PRP_LIST_BASE = 0x34_0004_0000


def sqe(opcode, cid, sgl_address=0, sgl_length=0, key=0, nlb=0, nsid=1):
    words = [0] * 16
    words[0] = opcode | cid << 16
    words[1] = nsid
    words[6] = sgl_address & 0xFFFF_FFFF
    words[7] = sgl_address >> 32
    words[8] = sgl_length | (key & 0xFF) << 24
    words[9] = key >> 8
    words[10] = 0xA0A0_0010
    words[12] = nlb
    return nto.join_dwords(words)


def cqe(cid, lsq=0, status=0, dword0=0):
    return nto.join_dwords([dword0, 0, lsq << 16, cid | status << 17])


def configured(num_lsq=4, depth=8):
    model = nto.NtoModel(num_lsq=num_lsq)
    model.write_register(nto.REG_SLOT_BASE_LO, SLOT_BASE & 0xFFFF_FFFF)
    model.write_register(nto.REG_SLOT_BASE_HI, SLOT_BASE >> 32)
    model.write_register(nto.REG_PRP_LIST_BASE_LO, PRP_LIST_BASE & 0xFFFF_FFFF)
    model.write_register(nto.REG_PRP_LIST_BASE_HI, PRP_LIST_BASE >> 32)
    for index in range(num_lsq):
        model.write_register(nto.REG_LSQ_CONFIG + 4 * index, depth | 1 << 15)
    return model


def write_qp(model, qp, mask, head=0, size=0, sqid=0, enable=0):
    model.write_register(nto.REG_QP_DATA_LO, head | size << 16)
    model.write_register(nto.REG_QP_DATA_HI, sqid | enable << 16)
    model.write_register(nto.REG_QP_COMMAND, qp | 1 << 8 | mask << 9)


def wr_field(request, low, width):
    return nto.field(request, low, width)


# SUBMISSION ENTRY AND PRP2 TABLE
@pytest.mark.parametrize("length, prp2", [
    (4096, 0),
    (8192, SLOT_BASE + 3 * nto.SLOT_BYTES + 4096),
    (8193, PRP_LIST_BASE + 3 * 256),
])
def test_entry_rebuilds_cid_and_prps(length, prp2):
    model = configured()
    for cid in range(3):
        assert model.capsule(sqe(0x00, cid), qp=0, rbuf=0)
    assert model.capsule(sqe(0x06, 0x55, sgl_length=length), qp=1, rbuf=7)

    entry, lsq = model.submissions[-1]
    words = nto.dwords(entry, 16)
    assert words[0] == 0x06 | 3 << 16
    assert words[4] == words[5] == 0
    assert words[6] | words[7] << 32 == SLOT_BASE + 3 * nto.SLOT_BYTES
    assert words[8] | words[9] << 32 == prp2
    assert words[10] == 0xA0A0_0010
    assert lsq == 3


# PRP LIST READS
def test_prp_list_window():
    model = configured()
    lid = 5
    data, error = model.prp_read(PRP_LIST_BASE + lid * 256 + 7 * 32)
    entries = [nto.field(data, 64 * lane, 64) for lane in range(4)]
    prp1 = SLOT_BASE + lid * nto.SLOT_BYTES
    assert not error
    assert entries == [prp1 + 29 * 4096, prp1 + 30 * 4096, prp1 + 31 * 4096, 0]

    assert model.prp_read(PRP_LIST_BASE + 16) == (0, True)
    assert model.prp_read(PRP_LIST_BASE + nto.PRP_WINDOW_BYTES) == (0, True)
    assert model.read_register(0x048) == (2, False)


# WRITE COMMAND: RDMA READ, SUBMISSION, TRANSFER ERROR
def test_write_waits_for_its_rdma_read():
    model = configured()
    address, key = 0xDEAD_BEEF_0000, 0x1234_5678
    assert model.capsule(sqe(0x01, 0x21, address, 8192, key, nlb=15), qp=9, rbuf=3)

    read = model.work_requests[-1]
    assert wr_field(read, 0, 2) == nto.WR_RDMA_READ
    assert wr_field(read, 8, 8) == 9
    assert wr_field(read, 16, 16) == 0
    assert wr_field(read, 32, 64) == SLOT_BASE
    assert wr_field(read, 96, 64) == address
    assert wr_field(read, 160, 32) == key
    assert wr_field(read, 192, 24) == 8192
    assert model.submissions == []

    model.work_completion(tag=0, kind=nto.WC_READ)
    assert len(model.submissions) == 1

    assert model.capsule(sqe(0x01, 0x22, address, 4096, key, nlb=7), qp=9, rbuf=4)
    model.work_completion(tag=1, kind=nto.WC_READ, error=True)
    send = model.work_requests[-1]
    assert wr_field(send, 0, 2) == nto.WR_SEND
    assert wr_field(send, 241, 15) == nto.STATUS_TRANSFER_ERROR
    assert len(model.submissions) == 1


# READ COMMAND: WRITE BEFORE SEND, LID FREED BY THE SEND COMPLETION
@pytest.mark.parametrize("status, beats", [(0, 2), (0x0281, 1)])
def test_read_response(status, beats):
    model = configured()
    write_qp(model, 4, 0b0111, head=0, size=16, sqid=0x33)
    assert model.capsule(sqe(0x02, 0x44, 0x1000, 4096, 0xAB, nlb=7), qp=4, rbuf=0x9C)
    model.work_requests.clear()

    model.completion_entry(cqe(cid=0, status=status, dword0=0xCAFE))
    assert len(model.work_requests) == beats
    if beats == 2:
        assert wr_field(model.work_requests[0], 0, 2) == nto.WR_RDMA_WRITE
    send = model.work_requests[-1]
    assert wr_field(send, 0, 2) == nto.WR_SEND
    assert wr_field(send, 32, 12) == 0x9C
    assert wr_field(send, 128, 32) == 0xCAFE
    assert wr_field(send, 192, 16) == 1
    assert wr_field(send, 208, 16) == 0x33
    assert wr_field(send, 224, 16) == 0x44
    assert wr_field(send, 241, 15) == status

    level = model.read_register(nto.REG_STATUS)[0] >> 16
    model.work_completion(tag=0, kind=nto.WC_SEND, error=True)
    assert model.read_register(nto.REG_STATUS)[0] >> 16 == level + 1


# REFUSALS
@pytest.mark.parametrize("opcode, sgl_length, status", [
    (0x03, 4096, nto.STATUS_INVALID_FIELD),
    (0x02, 4095, nto.STATUS_SGL_LENGTH),
])
def test_refusal(opcode, sgl_length, status):
    model = configured()
    assert model.capsule(sqe(opcode, 0x10, 0x1000, sgl_length, nlb=7), qp=2, rbuf=0)
    assert model.submissions == []
    assert wr_field(model.work_requests[-1], 241, 15) == status
    assert model.read_register(0x044) == (1, False)


# CAPSULE SLOTS
def test_writes_leave_eight_slots_for_reads():
    model = configured()
    for cid in range(56):
        assert model.capsule(sqe(0x01, cid, 0x1000, 4096, nlb=7), qp=0, rbuf=0)
    assert not model.capsule(sqe(0x01, 56, 0x1000, 4096, nlb=7), qp=0, rbuf=0)

    # The held write keeps every capsule behind it waiting.
    assert not model.capsule(sqe(0x02, 57, 0x1000, 4096, nlb=7), qp=0, rbuf=0)

    model.work_completion(tag=0, kind=nto.WC_READ)
    assert model.capsule(sqe(0x01, 56, 0x1000, 4096, nlb=7), qp=0, rbuf=0)
    assert model.capsule(sqe(0x02, 57, 0x1000, 4096, nlb=7), qp=0, rbuf=0)


# LOCAL SUBMISSION QUEUES
def test_round_robin_over_queues_with_room():
    model = configured(num_lsq=3, depth=1)
    model.write_register(nto.REG_LSQ_CONFIG + 4, 0)
    for cid in range(3):
        assert model.capsule(sqe(0x00, cid), qp=0, rbuf=0)
    assert [lsq for _, lsq in model.submissions] == [0, 2]

    model.completion_entry(cqe(cid=0, lsq=2))
    assert [lsq for _, lsq in model.submissions] == [0, 2, 2]
    assert model.read_register(nto.REG_LSQ_CONFIG + 8) == (1 | 1 << 15 | 1 << 16, False)


# GENERATION AND RESETS
def test_core_reset_drops_stale_completions():
    model = configured()
    assert model.capsule(sqe(0x02, 1, 0x1000, 4096, nlb=7), qp=0, rbuf=0)
    model.core_reset()
    assert model.read_register(nto.REG_GENERATION) == (1, False)
    model = configured_after_reset(model)
    assert model.capsule(sqe(0x01, 2, 0x1000, 4096, nlb=7), qp=0, rbuf=0)
    assert wr_field(model.work_requests[-1], 16, 16) == 1 << 10

    model.completion_entry(cqe(cid=0))
    model.work_completion(tag=0, kind=nto.WC_READ)
    assert model.read_register(0x040) == (2, False)
    assert len(model.submissions) == 1

    model.core_reset(with_ring=True)
    assert model.read_register(nto.REG_GENERATION) == (0, False)
    assert model.read_register(nto.REG_STATUS) == (1 | 1024 << 16, False)


def configured_after_reset(model):
    fresh = configured()
    fresh.generation = model.generation
    fresh.submissions = model.submissions
    fresh.work_requests = model.work_requests
    return fresh


# QUEUE-PAIR STATE
def test_queue_pair_head_and_masked_writes():
    model = configured()
    write_qp(model, 7, 0b1011, head=2, size=3, enable=1)
    for cid in range(2):
        assert model.capsule(sqe(0x00, cid), qp=7, rbuf=0)
    model.write_register(nto.REG_QP_COMMAND, 7)
    assert model.read_register(nto.REG_QP_DATA_LO) == (1 | 3 << 16, False)

    # HEAD and SIZE are ignored while enabled, SQID is not.
    write_qp(model, 7, 0b0111, head=9, size=9, sqid=5)
    assert model.read_register(nto.REG_QP_DATA_LO) == (1 | 3 << 16, False)
    assert model.read_register(nto.REG_QP_DATA_HI) == (5 | 1 << 16, False)

    # SIZE 0 stands for 65,536 entries.
    write_qp(model, 8, 0b0001, head=0xFFFF)
    assert model.capsule(sqe(0x00, 9), qp=8, rbuf=0)
    model.write_register(nto.REG_QP_COMMAND, 8)
    assert model.read_register(nto.REG_QP_DATA_LO) == (0, False)


# REGISTER RING
def test_ring_frames():
    model = nto.NtoModel()
    header = 0x5A << 24 | nto.REG_ID << 12
    assert model.ring_frame(header | 3, 0) == (header | 2, 0)
    assert model.ring_frame(header, 0) == (header | 1 << 9, nto.ID_VALUE)
    response = header | 1 << 9
    assert model.ring_frame(response, 7) == (response, 7)

    write = 0x5A << 24 | 0x030 << 12 | 1 << 8
    assert model.ring_frame(write, 1) == (write | 1 << 9 | 1 << 10, 0)
    unmapped = 0x5A << 24 | 0x02C << 12
    assert model.ring_frame(unmapped, 0) == (unmapped | 1 << 9 | 1 << 10, 0)


# CAPSULE FRAMING
def test_framing_errors():
    model = configured()
    assert model.offer_beat(0, True)
    assert model.offer_beat(0, False)
    assert model.offer_beat(0, False)
    assert model.offer_beat(0, False)
    assert model.offer_beat(0, True)
    assert model.read_register(0x04C) == (2, False)
    assert model.read_register(0x030) == (1, False)
