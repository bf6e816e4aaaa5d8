"""Evictions and end-host forwards of the present hash pair against a second hash with full reach."""

import random
import sys

from prion_agg_model import ADDRESS_JOB_MASK, BANKS, SLOTS, Kind, PrionAggModel, hashes, rotate_left8

# job and its number of peers
JOB_PEERS = {1: 4, 6: 8, 11: 16, 12: 32}
OCCUPANCIES = (0.25, 0.50, 0.85)
RETRANSMIT_SHARE = 0.02
RETRANSMIT_DELAY = 2048
WARM_UP = 20_000
MEASURED = 300_000
ZEROS = [0] * 16


def xtime(value):
    return ((value << 1) & 0xFF) ^ (0x1B if value & 0x80 else 0)


# Same h0. Byte 0 is multiplied by x modulo x^8 + x^4 + x^3 + x + 1 before its
# rotation. Doing this to every byte leaves the reach at 2^14 pairs.
def hashes_xtime(job, index, bytes_multiplied=(0,)):
    values = [(index >> (8 * position)) & 0xFF for position in range(4)]
    h0 = values[0] ^ values[1] ^ values[2] ^ values[3] ^ (job & 0xF)
    h1 = (job & 0xF) << 4
    for position, amount in enumerate((1, 3, 5, 7)):
        value = values[position]
        if position in bytes_multiplied:
            value = xtime(value)
        h1 ^= rotate_left8(value, amount)
    return h0, h1


def hashes_xtime_every_byte(job, index):
    return hashes_xtime(job, index, bytes_multiplied=(0, 1, 2, 3))


def pair_reach(hash_pair):
    basis = []
    for bit in range(32):
        h0, h1 = hash_pair(0, 1 << bit)
        vector = h0 | h1 << 8
        for element in basis:
            vector = min(vector, vector ^ element)
        if vector:
            basis.append(vector)
    return 1 << len(basis)


def new_key(generator):
    job = generator.choice(list(JOB_PEERS))
    return [job, generator.getrandbits(32), list(range(JOB_PEERS[job]))]


def live_slots(model):
    return sum(slot.active_valid for bank in model.banks for slot in bank)


def run(hash_pair, occupancy, seed):
    generator = random.Random(seed)
    model = PrionAggModel(hash_pair=hash_pair)
    for job, peers in JOB_PEERS.items():
        model.write(ADDRESS_JOB_MASK + 4 * job, (1 << peers) - 1)

    keys = [new_key(generator) for _ in range(round(occupancy * BANKS * SLOTS))]
    retransmits = {}
    counted = {Kind.EVICT: 0, Kind.FORWARD: 0}
    live_total = 0
    samples = 0

    for step in range(WARM_UP + MEASURED):
        # a due retransmit takes the step, else a first send
        due = retransmits.pop(step, None)
        if due is not None:
            job, index, peer = due
            beat = model.block(job, index, peer, 1, ZEROS)
        else:
            position = generator.randrange(len(keys))
            job, index, waiting = keys[position]
            peer = waiting.pop(generator.randrange(len(waiting)))
            if not waiting:
                keys[position] = new_key(generator)
            beat = model.block(job, index, peer, 0, ZEROS)
            if generator.random() < RETRANSMIT_SHARE:
                later = step + generator.randint(1, RETRANSMIT_DELAY)
                while later in retransmits:
                    later += 1
                retransmits[later] = (job, index, peer)

        if step < WARM_UP:
            continue
        if beat.kind in counted:
            counted[beat.kind] += 1
        if step % 1000 == 0:
            live_total += live_slots(model)
            samples += 1

    live = live_total / samples / (BANKS * SLOTS)
    return live, 1000 * counted[Kind.EVICT] / MEASURED, 1000 * counted[Kind.FORWARD] / MEASURED


def change(before, after):
    return f"{100 * (after - before) / before:+.0f}%" if before else "-"


def main():
    seed = int(sys.argv[1]) if len(sys.argv) > 1 else 7

    pairs = (("present", hashes), ("xtime", hashes_xtime))
    for name, hash_pair in pairs + (("xtime4", hashes_xtime_every_byte),):
        print(f"{name:8s} reaches {pair_reach(hash_pair)} of 65536 slot pairs per job")
    print()

    print(f"seed {seed}, {MEASURED} blocks after {WARM_UP} of warm-up, "
          f"{RETRANSMIT_SHARE:.0%} retransmitted within {RETRANSMIT_DELAY} blocks")
    print("live keys  pair      live slots  evictions/1k  forwards/1k")
    for occupancy in OCCUPANCIES:
        results = [run(hash_pair, occupancy, seed) for _, hash_pair in pairs]
        for (name, _), (live, evictions, forwards) in zip(pairs, results):
            print(f"{occupancy:8.0%}   {name:8s}  {live:9.1%}  {evictions:12.2f}  {forwards:11.2f}")
        (_, evictions_before, forwards_before), (_, evictions_after, forwards_after) = results
        print(f"{'':11s}{'change':8s}  {'':9s}  {change(evictions_before, evictions_after):>12s}"
              f"  {change(forwards_before, forwards_after):>11s}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
