# Lane occupancy search

import argparse
import json
import multiprocessing
import random
import sys
import time
from pathlib import Path

from model import smd_cycle, smd_model

RING_BITS = smd_model.RINGS
FULL_MASK = (1 << RING_BITS) - 1
MAX_RINGS = smd_model.MAX_BOUND
WITNESS_MASKS = [0xDFFFFF, 0x7D55BB, 0xFFFDDB, 0xFDD5F8, 0xFF9F55, 0xAA9110]
MAX_WORKERS = 2
MAX_GAP = 8


def popcount(mask):
    return bin(mask).count("1")


def legal(mask, rng):
    """Keep a mask in bound at 23 with every ring of value 1."""
    mask &= FULL_MASK
    while popcount(mask) > MAX_RINGS:
        mask &= ~(1 << rng.randrange(RING_BITS))
    return mask


def dense_mask(zero_position):
    return FULL_MASK & ~(1 << zero_position)


def bank_mask(banks):
    mask = 0
    for position in range(RING_BITS):
        if position % smd_model.BANKS in banks:
            mask |= 1 << position
    return mask


def random_mask(rng, low, high):
    positions = rng.sample(range(RING_BITS), rng.randint(low, high))
    return sum(1 << position for position in positions)


def random_bank_mask(rng):
    banks = set(rng.sample(range(smd_model.BANKS), rng.randint(1, 4)))
    mask = bank_mask(banks)
    if rng.random() < 0.5:
        slots = rng.sample(range(smd_model.SLOTS), rng.randint(1, smd_model.SLOTS))
        keep = sum(0xFF << (8 * slot) for slot in slots)
        mask &= keep
    return mask


# Score a stream

def presentations(masks, gaps=None):
    if gaps is None:
        return smd_cycle.spaced([smd_cycle.mask_frame(mask) for mask in masks])
    edge = 0
    stream = []
    for mask, gap in zip(masks, gaps):
        stream.append((edge, smd_cycle.mask_frame(mask)))
        edge += gap
    return stream


def evaluate(masks, lanes, gaps=None, objective="occupancy"):
    """Score a stream by its worst occupancy, then worst latency, then lost grants.

    The losses objective puts the most lost grants on one frame first.
    """
    result = smd_cycle.simulate(presentations(masks, gaps), lanes)
    if result.violations:
        return (10_000, 10_000, 10_000), result
    occupancy = max(record.occupancy for record in result.frames)
    latency = max(record.latency for record in result.frames)
    losses = sum(record.losses for record in result.frames)
    if objective == "losses":
        return (max(record.losses for record in result.frames), occupancy, losses), result
    return (occupancy, latency, losses), result


# Starting streams

def structured_streams(rng, length):
    streams = []

    # dense 23-ring frames
    for zero in range(RING_BITS):
        streams.append(("dense, zero ring %d" % zero, [dense_mask(zero)] * length))
    for _ in range(24):
        streams.append(("dense, random zero ring", [dense_mask(rng.randrange(RING_BITS)) for _ in range(length)]))

    # bank-aligned patterns
    for bank in range(smd_model.BANKS):
        streams.append(("one bank, bank %d" % bank, [bank_mask({bank})] * length))
    for step in range(1, smd_model.BANKS):
        streams.append(("rotating bank, step %d" % step,
                        [bank_mask({(number * step) % smd_model.BANKS}) for number in range(length)]))
    for _ in range(24):
        streams.append(("bank-aligned", [random_bank_mask(rng) for _ in range(length)]))
    for _ in range(16):
        streams.append(("dense and bank-aligned",
                        [dense_mask(rng.randrange(RING_BITS)) if rng.random() < 0.5 else random_bank_mask(rng)
                         for _ in range(length)]))

    # sparse and mixed streams
    for _ in range(32):
        streams.append(("sparse", [random_mask(rng, 0, 8) for _ in range(length)]))
    for _ in range(48):
        streams.append(("mixed", [legal(random_mask(rng, 0, RING_BITS), rng) for _ in range(length)]))
    for _ in range(32):
        streams.append(("dense and sparse",
                        [dense_mask(rng.randrange(RING_BITS)) if rng.random() < 0.6 else random_mask(rng, 1, 8)
                         for _ in range(length)]))

    # design review witness
    streams.append(("witness", list(WITNESS_MASKS)))
    for _ in range(16):
        prefix = [legal(random_mask(rng, 12, RING_BITS), rng) for _ in range(rng.randint(0, 8))]
        count = max(0, length - len(prefix) - len(WITNESS_MASKS))
        suffix = [legal(random_mask(rng, 0, RING_BITS), rng) for _ in range(count)]
        streams.append(("witness in mixed traffic", prefix + list(WITNESS_MASKS) + suffix))
    return streams


# Mutation

def mutate(masks, gaps, rng):
    masks = list(masks)
    gaps = None if gaps is None else list(gaps)
    target = rng.randrange(len(masks))
    if gaps is not None and rng.random() < 0.2:
        gaps[target] = rng.randint(smd_cycle.FRAME_SPACING, MAX_GAP)
        return masks, gaps
    choice = rng.random()
    if choice < 0.30:
        for _ in range(rng.randint(1, 3)):
            masks[target] ^= 1 << rng.randrange(RING_BITS)
    elif choice < 0.42:
        masks[target] = dense_mask(rng.randrange(RING_BITS))
    elif choice < 0.54:
        masks[target] = random_mask(rng, 0, 8)
    elif choice < 0.64:
        masks[target] = random_bank_mask(rng)
    elif choice < 0.74:
        shift = rng.choice((1, RING_BITS - 1, 8, RING_BITS - 8))
        mask = masks[target]
        masks[target] = ((mask << shift) | (mask >> (RING_BITS - shift))) & FULL_MASK
    elif choice < 0.84:
        masks[target] = masks[rng.randrange(len(masks))]
    elif choice < 0.94:
        other = min(len(masks) - 1, target + 1)
        masks[target], masks[other] = masks[other], masks[target]
    else:
        masks[target] = 0
    masks[target] = legal(masks[target], rng)
    return masks, gaps


class Tracker:
    """Keep the stream with the most lost grants on one frame."""

    def __init__(self):
        self.losses = -1
        self.stream = None

    def note(self, result, masks, gaps):
        if result.violations:
            return
        for record in result.frames:
            if record.losses > self.losses:
                self.losses = record.losses
                self.stream = (list(masks), None if gaps is None else list(gaps), record.number, record.rings)


def climb(masks, gaps, lanes, rng, iterations, deadline, downhill, tracker, objective="occupancy"):
    """Hill-climb with sideways moves, taking a step of one cycle down now and then to leave a plateau."""
    score, _ = evaluate(masks, lanes, gaps, objective)
    best = (score, masks, gaps)
    done = 0
    for done in range(1, iterations + 1):
        if time.monotonic() > deadline:
            break
        candidate_masks, candidate_gaps = mutate(masks, gaps, rng)
        candidate_score, result = evaluate(candidate_masks, lanes, candidate_gaps, objective)
        tracker.note(result, candidate_masks, candidate_gaps)
        if candidate_score >= score or (candidate_score[0] >= score[0] - 1 and rng.random() < downhill):
            masks, gaps, score = candidate_masks, candidate_gaps, candidate_score
            if score > best[0]:
                best = (score, masks, gaps)
    return best, done


def describe(result, lanes):
    """Figures of a stream. A stream stopped by a violation counts as over budget."""
    worst = result.worst_occupancy()
    slowest = result.worst_latency()
    occupancy = worst.occupancy if worst and result.ok else 4 * lanes
    return {
        "violations": [violation.text for violation in result.violations],
        "worst_occupancy": occupancy,
        "worst_occupancy_frame": worst.number if worst else None,
        "worst_occupancy_rings": worst.rings if worst else None,
        "worst_occupancy_losses": worst.losses if worst else None,
        "worst_latency": slowest.latency if slowest else None,
        "worst_latency_frame": slowest.number if slowest else None,
        "margin": 4 * lanes - occupancy,
    }


# Search at one lane count

def search(lanes, seed, length, climbs, iterations, gap_climbs, loss_climbs, time_limit, downhill):
    rng = random.Random(seed * 1000 + lanes)
    started = time.monotonic()
    deadline = started + time_limit
    evaluations = 0
    cut_short = False
    tracker = Tracker()
    log = []

    def say(text):
        line = f"[LANES {lanes}] {text}"
        print(line, flush=True)
        log.append(line)

    # score the starting streams
    scored = []
    families = {}
    for family, masks in structured_streams(rng, length):
        score, result = evaluate(masks, lanes)
        tracker.note(result, masks, None)
        evaluations += 1
        scored.append((score, family, masks))
        name = family.split(",")[0]
        families[name] = max(families.get(name, (0, 0, 0)), score)
    for name, score in families.items():
        say(f"start family {name}: worst occupancy {score[0]}, latency {score[1]}")

    # climb at 4 cycles a frame from the best starts and from random restarts
    scored.sort(key=lambda item: item[0], reverse=True)
    starts = [(family, masks) for _, family, masks in scored[:climbs // 2]]
    while len(starts) < climbs:
        starts.append(("random restart", [legal(random_mask(rng, 0, RING_BITS), rng) for _ in range(length)]))
    best_score, best_family, best_masks = scored[0]
    for number, (family, masks) in enumerate(starts):
        if time.monotonic() > deadline:
            cut_short = True
            say(f"time limit reached before climb {number}")
            break
        (score, masks, _), done = climb(masks, None, lanes, rng, iterations, deadline, downhill, tracker)
        evaluations += done
        cut_short = cut_short or done < iterations
        say(f"climb {number} from {family}: occupancy {score[0]}, latency {score[1]}, {done} steps")
        if score > best_score:
            best_score, best_family, best_masks = score, f"climb from {family}", masks

    # climb again with gaps between frames
    gap_best = (best_score, best_masks, [smd_cycle.FRAME_SPACING] * length)
    for number in range(gap_climbs):
        if time.monotonic() > deadline:
            cut_short = True
            say(f"time limit reached before gap climb {number}")
            break
        if number == 0:
            masks = best_masks
        else:
            masks = [legal(random_mask(rng, 0, RING_BITS), rng) for _ in range(length)]
        gaps = [rng.randint(smd_cycle.FRAME_SPACING, MAX_GAP) if number else smd_cycle.FRAME_SPACING
                for _ in range(length)]
        (score, masks, gaps), done = climb(masks, gaps, lanes, rng, iterations, deadline, downhill, tracker)
        evaluations += done
        cut_short = cut_short or done < iterations
        say(f"gap climb {number}: occupancy {score[0]}, latency {score[1]}, {done} steps")
        if score > gap_best[0]:
            gap_best = (score, masks, gaps)

    # climb for the most lost grants on one frame
    for number in range(loss_climbs):
        if time.monotonic() > deadline:
            cut_short = True
            say(f"time limit reached before loss climb {number}")
            break
        if number == 0 and tracker.stream and tracker.stream[1] is None:
            masks = tracker.stream[0]
        else:
            masks = [random_mask(rng, 0, 8) if rng.random() < 0.5 else dense_mask(rng.randrange(RING_BITS))
                     for _ in range(length)]
        (score, _, _), done = climb(masks, None, lanes, rng, iterations, deadline, downhill, tracker, "losses")
        evaluations += done
        cut_short = cut_short or done < iterations
        say(f"loss climb {number}: {score[0]} lost grants on one frame, {done} steps")

    _, result = evaluate(best_masks, lanes)
    summary = {
        "lanes": lanes,
        "seed": seed * 1000 + lanes,
        "budget": 4 * lanes,
        "evaluations": evaluations,
        "seconds": round(time.monotonic() - started, 1),
        "cut_short": cut_short,
        "found_by": best_family,
        "masks": [f"{mask:06x}" for mask in best_masks],
    }
    summary.update(describe(result, lanes))

    _, gap_result = evaluate(gap_best[1], lanes, gap_best[2])
    summary["with_gaps"] = describe(gap_result, lanes)
    summary["with_gaps"]["masks"] = [f"{mask:06x}" for mask in gap_best[1]]
    summary["with_gaps"]["gaps"] = gap_best[2]

    loss_masks, loss_gaps, loss_frame, loss_rings = tracker.stream or ([], None, None, None)
    summary["most_losses"] = {"losses": tracker.losses, "frame": loss_frame, "rings": loss_rings,
                              "masks": [f"{mask:06x}" for mask in loss_masks], "gaps": loss_gaps}

    say(f"worst occupancy {summary['worst_occupancy']} (frame {summary['worst_occupancy_frame']}, "
        f"{summary['worst_occupancy_rings']} rings, {summary['worst_occupancy_losses']} lost grants), "
        f"budget {4 * lanes}, worst latency {summary['worst_latency']}")
    say(f"with gaps: worst occupancy {summary['with_gaps']['worst_occupancy']}, "
        f"worst latency {summary['with_gaps']['worst_latency']}")
    say(f"most lost grants on one frame {tracker.losses} ({loss_rings} rings)")
    say(f"{evaluations} streams in {summary['seconds']} s")
    summary["log"] = log
    return summary


def search_job(arguments):
    return search(*arguments)


# Witness and cross checks

def witness_summary(lanes_list):
    rows = []
    for lanes in lanes_list:
        result = smd_cycle.simulate_masks(WITNESS_MASKS, lanes)
        rows.append({
            "lanes": lanes,
            "violations": [violation.text for violation in result.violations],
            "losses": [record.losses for record in result.frames],
            "occupancy": [record.occupancy for record in result.frames],
            "latency": [record.latency for record in result.frames],
        })
    return rows


def cross_check(summaries, lanes_list):
    rows = []
    for summary in summaries:
        masks = [int(text, 16) for text in summary["masks"]]
        for lanes in lanes_list:
            score, result = evaluate(masks, lanes)
            rows.append({"stream_from": summary["lanes"], "lanes": lanes, "occupancy": score[0],
                         "latency": score[1], "violations": [violation.text for violation in result.violations]})
    return rows


# Worst stream file

def spread_weight(masks, rng):
    """Raise ring values at random while keeping every frame at weight 23 or less."""
    frames = []
    for mask in masks:
        positions = [position for position in range(RING_BITS) if mask >> position & 1]
        values = [0] * RING_BITS
        for position in positions:
            values[position] = 1
        spare = smd_model.MAX_BOUND - len(positions)
        while spare > 0 and positions:
            position = rng.choice(positions)
            if values[position] < 3 and rng.random() < 0.5:
                values[position] += 1
                spare -= 1
            elif rng.random() < 0.2:
                break
        frames.append(smd_model.frame_from_values(values))
    return frames


def write_worst_stream(path, summary, seed):
    masks = [int(text, 16) for text in summary["masks"]]
    frames = spread_weight(masks, random.Random(seed))
    result = smd_cycle.simulate(smd_cycle.spaced(frames), summary["lanes"])
    worst = result.worst_occupancy()
    if result.violations or worst.occupancy != summary["worst_occupancy"]:
        raise RuntimeError("the stream with spread ring values does not repeat the searched occupancy")
    title = (f"model/search_occupancy.py --seed {seed}: worst lane occupancy {worst.occupancy} cycles "
             f"(frame {worst.number}, {worst.rings} rings, {worst.losses} lost grants) at LANES {summary['lanes']}, "
             f"frames 4 cycles apart, bound 23")
    smd_model.write_memh(path, frames, 12, title)
    return worst.occupancy


def failures(summaries, cross):
    """Searches cut short, and searches or cross checks in which a lane was busy or a model check fired."""
    failed = [summary for summary in summaries
              if summary["violations"] or summary["margin"] <= 0 or summary["cut_short"]
              or summary["with_gaps"]["violations"] or summary["with_gaps"]["margin"] <= 0]
    failed += [row for row in cross if row["violations"]]
    return failed


def main(argv=None):
    parser = argparse.ArgumentParser(prog="search_occupancy", description="Search for the worst lane occupancy")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--lanes", type=int, nargs="+", default=[12, 16, 20])
    parser.add_argument("--length", type=int, default=24, help="frames in a stream")
    parser.add_argument("--climbs", type=int, default=12)
    parser.add_argument("--iterations", type=int, default=5000, help="mutations in each climb")
    parser.add_argument("--gap-climbs", type=int, default=4, help="climbs with gaps between frames")
    parser.add_argument("--loss-climbs", type=int, default=2, help="climbs for the most lost grants")
    parser.add_argument("--downhill", type=float, default=0.02, help="chance of taking a step one cycle down")
    parser.add_argument("--time-limit", type=float, default=150.0, help="seconds for each lane count")
    parser.add_argument("--workers", type=int, default=MAX_WORKERS)
    parser.add_argument("--output", default="build/model/search_occupancy.json")
    parser.add_argument("--worst-stream", help="write the worst stream as a $readmemh file")
    arguments = parser.parse_args(argv)

    for lanes in arguments.lanes:
        if not smd_cycle.LANE_RANGE[0] <= lanes <= smd_cycle.LANE_RANGE[1]:
            parser.error(f"LANES {lanes} is outside {smd_cycle.LANE_RANGE}")
    workers = max(1, min(arguments.workers, MAX_WORKERS, len(arguments.lanes)))

    print("witness stream:", flush=True)
    witness = witness_summary(arguments.lanes)
    for row in witness:
        print(f"  LANES {row['lanes']}: lost grants {row['losses']}, occupancy {row['occupancy']}", flush=True)

    jobs = [(lanes, arguments.seed, arguments.length, arguments.climbs, arguments.iterations, arguments.gap_climbs,
             arguments.loss_climbs, arguments.time_limit, arguments.downhill)
            for lanes in arguments.lanes]
    print(f"searching LANES {arguments.lanes} with {workers} workers", flush=True)
    if workers == 1:
        summaries = [search_job(job) for job in jobs]
    else:
        with multiprocessing.Pool(workers) as pool:
            summaries = pool.map(search_job, jobs)

    cross = cross_check(summaries, arguments.lanes)
    for row in cross:
        print(f"stream from LANES {row['stream_from']} at LANES {row['lanes']}: occupancy {row['occupancy']}, "
              f"latency {row['latency']}", flush=True)

    failed = failures(summaries, cross)
    worst = max(summaries, key=lambda summary: (summary["worst_occupancy"], summary["worst_latency"] or 0,
                                                 -summary["lanes"]))

    output = Path(arguments.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text(json.dumps({"command": " ".join(sys.argv), "witness": witness, "searches": summaries,
                                  "cross_check": cross, "worst_lanes": worst["lanes"]}, indent=2) + "\n")
    print(f"wrote {output}", flush=True)

    # Keep the committed stream when the search failed, so that a broken model never replaces it.
    if arguments.worst_stream and not failed:
        occupancy = write_worst_stream(arguments.worst_stream, worst, arguments.seed)
        print(f"wrote {arguments.worst_stream} (occupancy {occupancy})", flush=True)

    print("LANES  budget  worst occupancy  margin  worst latency  with gaps  most lost  cut short", flush=True)
    for summary in summaries:
        print(f"{summary['lanes']:5d}  {summary['budget']:6d}  {summary['worst_occupancy']:15d}  "
              f"{summary['margin']:6d}  {str(summary['worst_latency']):>13}  "
              f"{summary['with_gaps']['worst_occupancy']:9d}  {summary['most_losses']['losses']:9d}  "
              f"{'yes' if summary['cut_short'] else 'no'}", flush=True)
    if failed:
        print("FAIL: a lane was busy at dispatch, a stream broke a model check or the time limit cut the search",
              flush=True)
        return 1
    print("PASS: every searched stream fits the 4*LANES budget", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
