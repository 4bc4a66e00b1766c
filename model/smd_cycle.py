# Lane and bank cycle model

from collections import deque
from dataclasses import dataclass, field

from model import smd_model

INPUT_EDGES = 4
LOOKUP_EDGES = 5
EMPTY_FRAME_EDGES = 1
FRAME_SPACING = 4
DEFAULT_LANES = 16
LANE_RANGE = (12, 20)


@dataclass
class FrameRecord:
    number: int
    frame: int
    accept: int
    lane: int
    dispatch: int
    overflow: bool
    requests: list
    index: int = 0
    losses: int = 0
    grants: list = field(default_factory=list)
    rob_write: int = None
    output: int = None

    @property
    def rings(self):
        return len(self.requests)

    @property
    def latency(self):
        return None if self.output is None else self.output - self.accept

    @property
    def occupancy(self):
        return None if self.rob_write is None else self.rob_write - self.dispatch


@dataclass
class Violation:
    kind: str
    edge: int
    frame: int
    text: str


@dataclass
class Result:
    lanes: int
    bound: int
    frames: list
    dropped: list
    violations: list
    last_edge: int

    @property
    def ok(self):
        return not self.violations

    def worst_occupancy(self):
        finished = [record for record in self.frames if record.rob_write is not None]
        return max(finished, key=lambda record: (record.occupancy, record.losses), default=None)

    def worst_latency(self):
        finished = [record for record in self.frames if record.output is not None]
        return max(finished, key=lambda record: (record.latency, record.losses), default=None)


def arbitrate(requests, head_lane, lanes):
    """Grant each bank to its requesting lane that comes first in dispatch order from the head lane.

    `requests` maps lane to bank. Returns the set of granted lanes.
    """
    winners = {}
    for lane, bank in requests.items():
        distance = (lane - head_lane) % lanes
        if bank not in winners or distance < winners[bank][0]:
            winners[bank] = (distance, lane)
    return {lane for _, lane in winners.values()}


def order_violations(frames):
    """Check that indices leave in acceptance order, at most one per edge."""
    found = []
    for before, after in zip(frames, frames[1:]):
        if after.output <= before.output:
            found.append(Violation("order", after.output, after.number,
                                   f"frame {after.number} left at edge {after.output}, "
                                   f"frame {before.number} at edge {before.output}"))
    return found


def spaced(frames, spacing=FRAME_SPACING, start=0):
    """Present frames `spacing` edges apart."""
    return [(start + spacing * number, frame) for number, frame in enumerate(frames)]


def simulate(presentations, lanes=DEFAULT_LANES, bound=smd_model.MAX_BOUND, images=None,
             stop_on_violation=True, edge_limit=1_000_000):
    """Run a stream of (edge, frame) presentations through the planned pipeline.

    The frame register loads at the accepting edge. Edges are counted from it to the
    output register load.
    """
    if images is None:
        images = smd_model.standard_images()
    pending = deque(sorted(presentations))
    frames = []
    dropped = []
    violations = []
    lane_frame = [None] * lanes
    dispatch_queue = deque()
    active = []
    out_count = 0
    last_accept = None

    def report(kind, edge, record, text):
        violations.append(Violation(kind, edge, record.number, text))

    edge = 0
    completed = True
    while pending or dispatch_queue or active or out_count < len(frames):
        if edge > edge_limit:
            raise RuntimeError(f"stream did not drain within {edge_limit} edges")

        # load output register from reorder-buffer head
        if out_count < len(frames):
            head = frames[out_count]
            if head.rob_write is not None and head.rob_write < edge:
                head.output = edge
                out_count += 1

        # accept or drop a presented frame
        while pending and pending[0][0] < edge:
            dropped.append(pending.popleft())
        if pending and pending[0][0] == edge:
            _, frame = pending.popleft()
            if last_accept is not None and edge - last_accept < FRAME_SPACING:
                dropped.append((edge, frame))
            else:
                last_accept = edge
                number = len(frames)
                overflow, _ = smd_model.frame_index(frame, bound)
                requests = [(bank, word) for _, bank, word in smd_model.lookups(frame, bound)]
                record = FrameRecord(number, frame, edge, number % lanes, edge + INPUT_EDGES,
                                     overflow, requests)
                frames.append(record)
                dispatch_queue.append(record)

        # dispatch into the lane
        if dispatch_queue and dispatch_queue[0].dispatch == edge:
            record = dispatch_queue.popleft()
            # The lane frees at the edge that writes the reorder buffer, so that edge is still busy.
            previous = lane_frame[record.lane]
            if previous is not None and (previous.rob_write is None or previous.rob_write >= edge):
                report("lane busy", edge, record,
                       f"lane {record.lane} still holds frame {previous.number} when frame {record.number} is dispatched")
            lane_frame[record.lane] = record
            if record.requests:
                active.append(record)
            else:
                record.rob_write = edge + EMPTY_FRAME_EDGES

        # arbitrate the requests presented in this cycle
        head_lane = out_count % lanes
        requests = {}
        for record in active:
            if record.dispatch < edge:
                if record.number - out_count >= lanes:
                    report("age order", edge, record,
                           f"frame {record.number} requests while frame {out_count} is the reorder-buffer head")
                bank, _ = record.requests[len(record.grants)]
                requests[record.lane] = bank
        granted = arbitrate(requests, head_lane, lanes)
        still_active = []
        for record in active:
            if record.dispatch >= edge:
                still_active.append(record)
            elif record.lane in granted:
                bank, word = record.requests[len(record.grants)]
                record.grants.append(edge)
                record.index = (record.index + images[bank][word]) & smd_model.ENTRY_MASK
                if len(record.grants) == len(record.requests):
                    record.rob_write = edge + LOOKUP_EDGES + 1
                else:
                    still_active.append(record)
            else:
                record.losses += 1
                still_active.append(record)
        active = still_active

        if violations and stop_on_violation:
            completed = False
            break
        edge += 1

    if completed:
        violations.extend(order_violations(frames))
        for record in frames[lanes:]:
            older = frames[record.number - lanes]
            if record.rob_write < older.output:
                report("entry overwritten", record.rob_write, record,
                       f"frame {record.number} writes reorder-buffer entry {record.lane} "
                       f"before frame {older.number} is read at edge {older.output}")
    return Result(lanes, bound, frames, dropped, violations, edge)


def mask_frame(mask):
    """Frame with value 1 on every ring whose mask bit is set."""
    frame = 0
    for position in range(smd_model.RINGS):
        if mask >> position & 1:
            frame |= 1 << (2 * position)
    return frame


def simulate_masks(masks, lanes=DEFAULT_LANES, bound=smd_model.MAX_BOUND, images=None, stop_on_violation=True):
    """Send frames with value 1 on the masked rings, 4 edges apart."""
    return simulate(spaced([mask_frame(mask) for mask in masks]), lanes, bound, images, stop_on_violation)
