#!/usr/bin/env python3
"""Nets of the base netlist that the metal-only change joins, found by their logic function.

The synthesized nets carry no RTL names, so each net is found by random simulation of the packet controller's and
the coefficient link's logic: a net is taken when it equals the function that the RTL gives, over 4,096 random
states of the registers and ports in its fan-in. Registers keep their RTL names, and give the sources.
"""

import argparse
import sys

import numpy as np

from netlist import Netlist, read_liberty

SAMPLES = 4096


def word(values, net, name, width):
    return sum(values[net.register(f"{name}[{bit}]")].astype(int) << bit for bit in range(width))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("liberty")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    net = Netlist(args.netlist, read_liberty(args.liberty))
    lines = []
    missing = []

    def take(role, order, values, function, what, inverted=False):
        target = ~function if inverted else function
        if not target.any() or target.all():
            missing.append(f"{role}: the function is constant over the samples")
            return
        found = sorted(name for name in order if (values[name] == target).all())
        if not found:
            missing.append(f"{role}: no net is {what}")
            return
        lines.append(f"# {what}: {' '.join(found)}")
        lines.append(f"set tap({role}) {{{found[0]}}}")

    # response words: the data of the output skid buffer, the read address and the kind of word
    transmit = "u_pktctl.u_packet_tx"
    skid = "u_pktctl.u_out_buffer.skid_data"
    data = {bit: net.register(f"{skid}[{bit}]", "D") for bit in (0, 1, 11)}
    sources = [net.register(f"{transmit}.{name}[{bit}]") for name in ("desc_address", "index") for bit in range(5)]
    sources += [net.register(f"{transmit}.in_body")] + [net.register(f"{transmit}.kind[{bit}]") for bit in range(2)]
    order = net.cone([net.register(f"{skid}[{bit}]", "D") for bit in range(32)] + sources)
    values = net.simulate(order, SAMPLES)
    for bit, name in data.items():
        lines.append(f"# word bit {bit} into the output buffer: the data pin of {skid}[{bit}]")
        lines.append(f"set tap(word{bit}) {{{name}}}")
    address = (word(values, net, f"{transmit}.desc_address", 5) + word(values, net, f"{transmit}.index", 5)) % 32
    body = values[net.register(f"{transmit}.in_body")]
    kind = word(values, net, f"{transmit}.kind", 2)
    response = body & (kind != 1) & (kind != 2)
    take("done_body", order, values, body & (kind == 1), "the body of a RUN_DONE event")
    take("status_read", order, values, response & (address == 0x01), "a response word read from STATUS")
    take("id_read_n", order, values, response & (address == 0x1F), "not a response word read from ID", True)
    take("id_read", order, values, response & (address == 0x1F), "a response word read from ID")

    # run phase (STATUS bits 3:1), read in a response word and stored in the event words
    run = "u_pktctl.u_run_ctl"
    train = "u_rotparam.u_train_ctl"
    sources = [net.register(f"{run}.state[{bit}]") for bit in range(3)] + [net.register(f"{run}.aborted")]
    sources += [net.register(f"{train}.state[{bit}]") for bit in range(4)]
    order = net.cone([net.register(f"{transmit}.done_status[{bit}]", "D") for bit in (1, 2, 3)] + sources)
    values = net.simulate(order, SAMPLES, seed=3)
    state = word(values, net, f"{run}.state", 3)
    last_set = word(values, net, f"{train}.state", 4) == 9
    aborted = values[net.register(f"{run}.aborted")]
    phase = np.select([(state == 1) | (state == 2), (state == 3) | (state == 4), state == 5, state == 6],
                      [1, 2, np.where(last_set, 4, 3), np.where(aborted, 1, 4)], 0)
    for bit in range(3):
        take(f"phase{bit}", order, values, (phase >> bit & 1).astype(bool), f"bit {bit} of the run phase")
    take("run_train", order, values, state == 5, "the run controller in RUN_TRAIN")

    # coefficient link: a beat that waits, from the link's skid buffer
    link = "u_rotparam.u_coef_out.u_coef_skid"
    order = net.cone([net.register(f"{link}.{name}", "D") for name in ("skid_valid", "in_ready", "out_valid")]
                     + [net.register(f"{link}.out_valid")])
    values = net.simulate(order, SAMPLES, seed=2)
    if "coef_ready" not in values:
        missing.append("link_wait_n: coef_ready is not in the fan-in of the link's skid buffer")
    else:
        valid = values[net.register(f"{link}.out_valid")]
        take("link_wait_n", order, values, valid & ~values["coef_ready"], "no beat waiting on the link", True)

    if missing:
        for line in missing:
            print(f"taps: {line}", file=sys.stderr)
        return 1
    with open(args.out, "w") as output:
        output.write(f"# nets of {args.netlist} found by function\n")
        output.write("\n".join(lines) + "\n")
    print(f"taps: {sum(line.startswith('set ') for line in lines)} nets found in {args.netlist}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
