#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict
from fnmatch import fnmatchcase
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift import base_of, drivers_of, parse_netlist

CLOCK_PORTS = ("clk", "ring_clk")
FLOP_PREFIXES = ("DFF", "SDF")
PASS_THROUGH = ("BUF", "INV", "CKINV", "HB")
GATE_PREFIX = "ICG"

# UNGATED REGISTERS
# Group name pattern, the registers of the group that stay on a free clock, and why, from each register's
# always block in the RTL. The first matching pattern counts. A register that loses its gate is missing
# here, so it fails the check.
REASONS = [
    ("*.u_sync_*",
     "stage1 stage2",
     "Two-flop synchronizer, which samples its input every cycle and must never be gated."),
    ("*.u_reset_sync_*",
     "u_stage1 u_stage2",
     "Reset synchronizer. It makes the reset that opens every gate of its domain, so it runs on the free clock."),
    ("appledore_nto",
     "core_ready",
     "core_ready is loaded every cycle from the pool and queue-pair fill flags."),
    ("u_admission",
     "adm_wr_valid credits done_error done_lid done_slot ev_refusal event_backlog lane_context_valid "
     "lane_word_valid qp_held resume_state store_due word_due",
     "Valids and flags (adm_wr_valid, qp_held, the lane valids, word_due, store_due), the credit count and "
     "the event pulses load every cycle, and resume_state is a state machine. The done_lid, done_slot and "
     "done_error fields have enables but hold only 17 bits."),
    ("u_builder",
     "asked committed committed_sq filled head_valid read_issued release_slot release_valid release_write "
     "second_valid",
     "head_valid, second_valid and release_valid load every cycle, and read_issued and committed are handshake "
     "flags. committed_sq, release_slot and release_write have enables but hold only 14 bits. In revision B "
     "the record flags filled and asked (5 bits) take that cycle's arrivals, departures and reads every cycle."),
    ("u_capsule_buf",
     "free_count free_map free_slot slot_free slot_free_two table_valid write_count write_slot_free",
     "free_map, the free and write counts and the slot flags are recomputed every cycle, because one cycle "
     "can take a slot and return two. free_slot is encoded from the map every cycle, and each table_valid "
     "bit has its own set and clear."),
    ("u_capsule_in",
     "ev_capsule ev_protocol_error held ready_q request_owed state",
     "The parser state machine, ready_q, request_owed and the event pulses load every cycle."),
    ("u_config.u_core_bridge",
     "acknowledge_toggle after_reset busy request_seen stale",
     "Core side of the register crossing: request_seen and after_reset sample every cycle, and busy, stale "
     "and the acknowledge toggle are its control flags."),
    ("u_config.u_ring_bridge",
     "issue_epoch request_toggle waiting",
     "Ring side of the register crossing: the request toggle, the waiting flag and the issue epoch."),
    ("u_config.u_ring_node",
     "data_pass data_phase error_flag ring_out_valid state",
     "The ring node state machine, its phase and pass flags, the error flag and ring_out_valid load every "
     "ring_clk cycle."),
    ("u_config.u_registers",
     "event_seen lba_shift slot_base_lo stale_second state",
     "The access state machine, and event_seen and stale_second, which register the event pulses every "
     "cycle. lba_shift and slot_base_lo are written by ring accesses but hold only 9 bits."),
    ("u_context",
     "build_response_valid build_stage match_response_valid match_stage pending_valid read_bank",
     "Read and response pipeline valids load every cycle. read_bank holds the 2-bit bank select."),
    ("u_cqe_fifo",
     "head_valid nq_cqe_ready read_pending read_pointer stored write_pointer",
     "Pointers, fill count, head_valid and read_pending of the completion FIFO move with every push and pop, "
     "and nq_cqe_ready is recomputed every cycle."),
    ("u_entry_fifo",
     "ev_submission high_arriving out_valid port_state read_entry stored write_entry",
     "The port state machine, pointers and fill count of the entry FIFO, and out_valid, high_arriving and "
     "the event pulse, which load every cycle."),
    ("u_lid_pool",
     "arriving fetch_pointer fill_row filling pool_level prefetch_count tail",
     "fill_row counts through the pool rows after reset, and tail, fetch_pointer, pool_level, prefetch_count "
     "and arriving are recomputed every cycle from that cycle's pushes and pops."),
    ("u_lsq_sched",
     "choice choice_onehot choice_valid completion_sq completion_valid occupancy room",
     "room, choice_onehot, choice and the completion stage are recomputed every cycle. Each occupancy count "
     "loads on a take or a completion of its queue, and the take arrives late, so the RTL keeps it on the "
     "final select rather than on 128 gate enables."),
    ("u_matcher",
     "cqe_sq cqe_sq_valid ctx_in_flight ev_stale_cqe hold_valid hold_xfer prefer_xfer work_issued "
     "work_valid xfer_lid xfer_pending",
     "Arbitration and handshake flags and the pipeline valids load every cycle, and cqe_sq is loaded every "
     "cycle without an enable. xfer_lid has an enable but holds only 10 bits."),
    ("u_prp_resp",
     "ev_prp_error nq_prp_req_ready out_error out_group out_lid out_valid skid_error skid_group skid_lid "
     "skid_valid",
     "The valid, ready and error flags of the response stage load every cycle. The lid and group fields of "
     "its output and skid registers have enables but hold only 13 bits each."),
    ("u_qp_state",
     "cap_from_cap cap_from_cfg cap_rsp_valid cfg_from_cap cfg_rsp_valid config_turn cpl_from_cap "
     "cpl_from_cfg cpl_hit_capsule cpl_rsp_valid fill_index ports_open qp_fill_done read_cap_qp "
     "read_cap_valid read_cfg_qp read_cfg_valid read_cpl_valid writeback_qp writeback_valid",
     "fill_index counts through the 256 queue pairs after reset, and the valids, forward selects, queue-pair "
     "numbers and write-back stage of the read-update-write pipeline load every cycle."),
    ("u_reset",
     "core_rst_previous generation",
     "core_rst_previous samples the core reset every cycle. generation changes only while the core is in "
     "reset, when every gate of the domain is held open anyway."),
    ("u_wc_in",
     "ev_stale_wc ev_wc_error queue_error queue_level queue_lid queue_read queue_write taken_error "
     "taken_kind taken_tag taken_valid tp_wc_ready",
     "The taken stage samples the transport every cycle, and the queue pointers and level move with every "
     "completion. The four-entry lid and error queue has per-entry write enables and 44 bits in all."),
    ("u_wr_fifo",
     "ev_response head_phase head_valid next_valid read_pending read_pointer resp_room stored "
     "write_pointer",
     "Pointers, fill count and head flags of the work-request FIFO move with every push and pop, and "
     "resp_room and the event pulse are recomputed every cycle."),
]


class GatingError(Exception):
    pass


# CLOCK TRACE
# Walk back from a flop's clock pin through buffers and inverters to a clock gate or a clock port.
def clock_source(name, instances, drivers):
    net = instances[name][1].get("CLK")
    if not net:
        raise GatingError(f"{name} has no CLK connection")
    for _ in range(256):
        if net in CLOCK_PORTS and net not in drivers:
            return "port", net
        if net not in drivers:
            raise GatingError(f"clock net {net} of {name} has no driver")
        driver, cell, pin = drivers[net]
        if cell == "assign":
            net = pin
            continue
        base = base_of(cell)
        if base.startswith(GATE_PREFIX) and pin == "GCLK":
            return "gate", driver
        if base.startswith(PASS_THROUGH):
            net = instances[driver][1].get("A", "")
            continue
        raise GatingError(f"clock of {name} reaches {driver} ({cell})")
    raise GatingError(f"clock of {name} does not end")


def plain(name):
    return re.sub(r"\[[^\]]*\]", "", re.sub(r"\$.*$", "", name.lstrip("\\")))


def group_of(name, top):
    parts = plain(name).split(".")[:-1]
    prefix = []
    for part in parts:
        if not part.startswith("u_"):
            break
        prefix.append(part)
    return ".".join(prefix) if prefix else top


def register_of(name, group):
    name = plain(name)
    return name[len(group) + 1:] if name.startswith(group + ".") else name


def reason_for(group):
    for pattern, registers, reason in REASONS:
        if fnmatchcase(group, pattern):
            return pattern, set(registers.split()), reason
    return None, set(), None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="final Verilog netlist")
    parser.add_argument("--registers", action="store_true", help="list the ungated registers of each group")
    args = parser.parse_args()

    # NETLIST
    path = Path(args.netlist)
    try:
        text = path.read_text()
    except OSError as error:
        print(f"clock gating: FAIL, cannot read {path}: {error}")
        return 1
    module = re.search(r"^\s*module\s+(\w+)", text, re.M)
    if not module:
        print(f"clock gating: FAIL, no module in {path}")
        return 1
    instances, assigns = parse_netlist(path)
    drivers = drivers_of(instances, assigns)
    flops = sorted(name for name, (cell, _) in instances.items() if base_of(cell).startswith(FLOP_PREFIXES))
    if not flops:
        print(f"clock gating: FAIL, no flip-flops in {path}")
        return 1

    # TRACE
    totals = Counter()
    gated = Counter()
    ungated = defaultdict(Counter)
    roots = Counter()
    problems = []
    for name in flops:
        group = group_of(name, module.group(1))
        totals[group] += 1
        try:
            kind, source = clock_source(name, instances, drivers)
        except GatingError as error:
            problems.append(str(error))
            continue
        if kind == "gate":
            gated[group] += 1
        else:
            roots[source] += 1
            ungated[group][register_of(name, group)] += 1

    # REPORT
    all_flops = sum(totals.values())
    all_gated = sum(gated.values())
    print("| Group | Flops | Gated | Share | Reason for the ungated flops |")
    print("|---|---|---|---|---|")
    missing = []
    used = set()
    for group in sorted(totals):
        reason = ""
        if ungated[group]:
            pattern, registers, reason = reason_for(group)
            unexplained = sorted(set(ungated[group]) - registers)
            if unexplained:
                missing += [f"{group}.{register} ({ungated[group][register]})" for register in unexplained]
                reason = "NO REASON for " + ", ".join(unexplained)
            used.add(pattern)
        share = 100.0 * gated[group] / totals[group]
        print(f"| {group} | {totals[group]:,} | {gated[group]:,} | {share:.1f}% | {reason} |")
    print()
    if args.registers:
        for group in sorted(ungated):
            listed = ", ".join(f"{register} {count}" for register, count in sorted(ungated[group].items()))
            print(f"{group}: {listed}")
        print()
    print(f"gated flops {all_gated:,}, all flops {all_flops:,}, share {100.0 * all_gated / all_flops:.1f}%")
    print("ungated flops by clock port: " + ", ".join(f"{port} {roots[port]:,}" for port in CLOCK_PORTS))
    for pattern, _, _ in REASONS:
        if pattern not in used:
            print(f"note: no ungated flop matches the reason for {pattern}")

    failed = False
    if problems:
        failed = True
        print(f"{len(problems)} flops with no traceable clock, first: {problems[0]}")
    if missing:
        failed = True
        print(f"{len(missing)} ungated registers without a reason: " + ", ".join(missing[:20]))
    print("clock gating: " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
