#!/usr/bin/env python3
#------------------------------------------------------------------------------
# ring_timing.py  Cycle model of the gather on the tile ring
#------------------------------------------------------------------------------

import argparse
import itertools
import os
import random
import sys
from collections import deque
from dataclasses import dataclass
from multiprocessing import Pool

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import ventspils_age_model as model

#------------------------------------------------------------------------------
# Pipeline constants
#------------------------------------------------------------------------------

PORT_NAMES = ("cw_write", "cw_read", "ccw_write", "ccw_read")
CW_WRITE, CW_READ, CCW_WRITE, CCW_READ = range(4)
SPECIFIED_ORDER = (0, 1, 2, 3)

GRANT_TO_SRAM  = 4     # edges from grant cycle to the SRAM capture
CREDIT_VISIBLE = 2     # write grant g: pulse on the pin in g+1, counted at the sender from g+2
PINS_TO_GRANT  = 1     # flit on the receive pins in cycle a: earliest write grant in a+1
FORWARD_DEPTH  = 8
GATHER_LIMIT   = 1000
HANG_LIMIT     = 20000


@dataclass(frozen=True)
class Setup:
    skid_depth:  int   = 6
    order:       tuple = SPECIFIED_ORDER
    skew:        tuple = (0,) * 8
    rotation:    bool  = True
    loop:        int   = 7
    ring_size:   int   = 8
    shard_flits: int   = 256
    base:        int   = 0
    skew_name:   str   = "none"
    early_free:  bool  = True

    @property
    def return_delay(self):
        # Read grant g returns on the bus in g + return_delay, leaves at the next edge and is
        # written by the neighbour one cycle after that, so the loop is return_delay + 2.
        return self.loop - 2


@dataclass
class Result:
    setup:      Setup
    cycles:     int
    lost:       int
    completion: list

#------------------------------------------------------------------------------
# Bank sequences of the four streams
#------------------------------------------------------------------------------

def stream_banks(setup, tile):
    config = model.GatherConfig(setup.ring_size, tile, setup.shard_flits, setup.base)
    rotation = model.CCW_ROTATION if setup.rotation else 0
    banks = [None] * 4
    for direction, write_port, read_port in ((model.CW, CW_WRITE, CW_READ), (model.CCW, CCW_WRITE, CCW_READ)):
        for port, origins in ((write_port, model.write_origins(config, direction)),
                              (read_port, model.read_origins(config, direction))):
            banks[port] = [model.flit_location(config, origin, direction, index, rotation)[0]
                           for origin, index in model.stream_positions(config, origins)]
    return banks

#------------------------------------------------------------------------------
# Simulation
#------------------------------------------------------------------------------

def simulate(setup):
    tiles = setup.ring_size
    half = setup.shard_flits // 2
    total = (tiles - 1) * half
    return_delay = setup.return_delay

    # The transmit register loaded at edge e raises sent in cycle e. The allocator's counter drops
    # at edge e+1, unless the grant check also subtracts sent, which frees the entry a cycle early.
    free_delay = 1 if setup.early_free else 2
    order = setup.order
    start = [setup.skew[tile] - min(setup.skew) for tile in range(tiles)]

    banks = [stream_banks(setup, tile) for tile in range(tiles)]
    downstream = [[(tile + 1) % tiles, (tile - 1) % tiles] for tile in range(tiles)]
    upstream = [[(tile - 1) % tiles, (tile + 1) % tiles] for tile in range(tiles)]

    # Per tile and direction
    skid = [[deque(), deque()] for _ in range(tiles)]
    credit_arrivals = [[deque(), deque()] for _ in range(tiles)]
    reservation_frees = [[deque(), deque()] for _ in range(tiles)]
    returns = [[deque(), deque()] for _ in range(tiles)]
    # The credit announcement ends long before any start, so every sender begins with a full count.
    credits = [[setup.skid_depth, setup.skid_depth] for _ in range(tiles)]
    reserved = [[0, 0] for _ in range(tiles)]
    writes = [[0, 0] for _ in range(tiles)]
    reads = [[0, 0] for _ in range(tiles)]
    sent = [[0, 0] for _ in range(tiles)]
    last_write = [[-1, -1] for _ in range(tiles)]
    last_sent = [[-1, -1] for _ in range(tiles)]

    # Round-robin priority per tile and bank, reset to requester 0
    priority = [[0] * model.BANKS for _ in range(tiles)]
    completion = [None] * tiles
    lost = 0
    remaining = tiles

    for cycle in range(HANG_LIMIT):

        # Forward ports, credits and reservations
        for tile in range(tiles):
            for direction in (0, 1):
                arrivals = credit_arrivals[tile][direction]
                while arrivals and arrivals[0] <= cycle:
                    arrivals.popleft()
                    credits[tile][direction] += 1
                frees = reservation_frees[tile][direction]
                while frees and frees[0] <= cycle:
                    frees.popleft()
                    reserved[tile][direction] -= 1
                pending = returns[tile][direction]
                if credits[tile][direction] and pending and pending[0] <= cycle:
                    pending.popleft()
                    credits[tile][direction] -= 1
                    sent[tile][direction] += 1
                    last_sent[tile][direction] = cycle + 1
                    skid[downstream[tile][direction]][direction].append(cycle + 1 + PINS_TO_GRANT)
                    reservation_frees[tile][direction].append(cycle + free_delay)

        # Requests and arbitration
        for tile in range(tiles):
            if cycle < start[tile]:
                continue
            tile_writes = writes[tile]
            tile_reads = reads[tile]
            tile_banks = banks[tile]
            requests = {}
            for direction, write_port, read_port in ((0, CW_WRITE, CW_READ), (1, CCW_WRITE, CCW_READ)):
                count = tile_writes[direction]
                queue = skid[tile][direction]
                if count < total and queue and queue[0] <= cycle:
                    requests.setdefault(tile_banks[write_port][count], []).append(write_port)
                count = tile_reads[direction]
                if (count < total and count < half + tile_writes[direction]
                        and reserved[tile][direction] < FORWARD_DEPTH):
                    requests.setdefault(tile_banks[read_port][count], []).append(read_port)

            granted = []
            for bank, ports in requests.items():
                if len(ports) == 1:
                    winner = ports[0]
                else:
                    lost += len(ports) - 1
                    first = priority[tile][bank]
                    winner = min(ports, key=lambda port: (order[port] - first) % 4)
                priority[tile][bank] = (order[winner] + 1) % 4
                granted.append(winner)

            for port in granted:
                direction = 0 if port in (CW_WRITE, CW_READ) else 1
                if port in (CW_WRITE, CCW_WRITE):
                    tile_writes[direction] += 1
                    last_write[tile][direction] = cycle
                    skid[tile][direction].popleft()
                    credit_arrivals[upstream[tile][direction]][direction].append(cycle + CREDIT_VISIBLE)
                else:
                    tile_reads[direction] += 1
                    reserved[tile][direction] += 1
                    returns[tile][direction].append(cycle + return_delay)

        # Completion
        for tile in range(tiles):
            if completion[tile] is None and writes[tile] == [total, total] and sent[tile] == [total, total]:
                completion[tile] = max(max(last_write[tile]) + GRANT_TO_SRAM, max(last_sent[tile]))
                remaining -= 1
        if not remaining:
            return Result(setup, max(completion), lost, completion)

    return Result(setup, None, lost, completion)

#------------------------------------------------------------------------------
# Configurations
#------------------------------------------------------------------------------

def skew_patterns(maximum, tiles=8):
    if maximum == 0:
        return [("none", (0,) * tiles)]
    patterns = [
        ("rising", tuple(round(tile * maximum / (tiles - 1)) for tile in range(tiles))),
        ("falling", tuple(round((tiles - 1 - tile) * maximum / (tiles - 1)) for tile in range(tiles))),
        ("alternate", tuple(maximum * (tile % 2) for tile in range(tiles))),
        ("one_late", (maximum,) + (0,) * (tiles - 1)),
        ("one_early", (0,) + (maximum,) * (tiles - 1)),
    ]
    generator = random.Random(maximum)
    for number in range(3):
        patterns.append((f"random{number}", tuple(generator.randint(0, maximum) for _ in range(tiles))))
    return patterns


def parse_order(text):
    if text == "all":
        return list(itertools.permutations(range(4)))
    names = text.split(",")
    if sorted(names) != sorted(PORT_NAMES):
        raise SystemExit(f"order must name each of {', '.join(PORT_NAMES)} once")
    return [tuple(names.index(port) for port in PORT_NAMES)]


def order_text(order):
    return ",".join(sorted(PORT_NAMES, key=lambda port: order[PORT_NAMES.index(port)]))


def build_setups(arguments):
    setups = []
    for rotation in arguments.rotation:
        for loop in arguments.loop:
            for depth in arguments.depth:
                for skew_maximum in arguments.skew:
                    for skew_name, skew in skew_patterns(skew_maximum):
                        for order in arguments.order:
                            setups.append(Setup(depth, order, skew, rotation, loop,
                                                shard_flits=arguments.shard,
                                                skew_name=f"{skew_name}/{skew_maximum}",
                                                early_free=arguments.early_free))
    return list(dict.fromkeys(setups))

#------------------------------------------------------------------------------
# Report
#------------------------------------------------------------------------------

def describe(result):
    setup = result.setup
    cycles = "hang" if result.cycles is None else str(result.cycles)
    return (f"{'on' if setup.rotation else 'off':<8} {setup.loop:>4} {setup.skid_depth:>5}  "
            f"{setup.skew_name:<11} {order_text(setup.order):<38} {cycles:>6} {result.lost:>6}")


def summarize(results):
    groups = {}
    for result in results:
        setup = result.setup
        groups.setdefault((not setup.rotation, setup.loop, setup.skid_depth), []).append(result)

    print(f"{'rotation':<8} {'loop':>4} {'depth':>5} {'configs':>8} {'best':>6} {'worst':>6} "
          f"{'over':>5} {'lost min':>9} {'lost max':>9}")
    for key in sorted(groups):
        group = groups[key]
        cycles = [HANG_LIMIT if result.cycles is None else result.cycles for result in group]
        over = sum(1 for value in cycles if value > GATHER_LIMIT)
        lost = [result.lost for result in group]
        print(f"{'off' if key[0] else 'on':<8} {key[1]:>4} {key[2]:>5} {len(group):>8} {min(cycles):>6} "
              f"{max(cycles):>6} {over:>5} {min(lost):>9} {max(lost):>9}")

    print()
    print("Worst configuration of each group")
    for key in sorted(groups):
        worst = max(groups[key], key=lambda result: (result.cycles is None, result.cycles or 0))
        print(describe(worst))


def main():
    parser = argparse.ArgumentParser(description="Cycle model of the gather on the tile ring.")
    parser.add_argument("--depth", type=int, nargs="+", default=[4, 5, 6], help="skid depths (4..6)")
    parser.add_argument("--order", default="all",
                        help="'all' or the four ports in requester order, e.g. " + ",".join(PORT_NAMES))
    parser.add_argument("--skew", type=int, nargs="+", default=[0, 4, 8], help="largest start skews (0..8)")
    parser.add_argument("--rotation", choices=("on", "off", "both"), help="CCW bank rotation by four")
    parser.add_argument("--loop", type=int, nargs="+", choices=(7, 8),
                        help="read grant to neighbour write grant loop")
    parser.add_argument("--shard", type=int, default=256, help="shard size in flits")
    parser.add_argument("--late-free", dest="early_free", action="store_false",
                        help="reservation freed only by the registered count, a cycle after sent")
    parser.add_argument("--list", action="store_true", help="print every configuration")
    parser.add_argument("--jobs", type=int, default=1, choices=(1, 2), help="worker processes")
    parser.add_argument("--check", action="store_true",
                        help="fail if any configuration run exceeds 1,000 cycles (default rotation on, loop 7)")
    arguments = parser.parse_args()

    if any(not 4 <= depth <= 6 for depth in arguments.depth):
        raise SystemExit("skid depth must be 4..6")
    if any(not 0 <= skew <= 8 for skew in arguments.skew):
        raise SystemExit("skew must be 0..8")
    default_rotation, default_loop = ("on", [7]) if arguments.check else ("both", [7, 8])
    arguments.rotation = {"on": [True], "off": [False], "both": [True, False]}[arguments.rotation or default_rotation]
    arguments.loop = arguments.loop or default_loop
    arguments.order = parse_order(arguments.order)

    setups = build_setups(arguments)
    if arguments.jobs > 1:
        with Pool(arguments.jobs) as pool:
            results = pool.map(simulate, setups, chunksize=8)
    else:
        results = [simulate(setup) for setup in setups]

    print(f"Gather cycles, 8 tiles, shard {arguments.shard} flits, start of the first tile to completion "
          f"of the last")
    print(f"Forward reservation freed {'in the cycle of' if arguments.early_free else 'the cycle after'} "
          f"the sent pulse")
    print()
    if arguments.list:
        print(f"{'rotation':<8} {'loop':>4} {'depth':>5}  {'skew':<11} {'requester order':<38} "
              f"{'cycles':>6} {'lost':>6}")
        for result in results:
            print(describe(result))
        print()
    summarize(results)

    if arguments.check:
        failing = [result for result in results if result.cycles is None or result.cycles > GATHER_LIMIT]
        print()
        print(f"check: {len(failing)} of {len(results)} configurations over {GATHER_LIMIT} cycles")
        return 1 if failing else 0
    return 0


if __name__ == "__main__":
    sys.exit(main())
