#!/usr/bin/env python3
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import ppt_model as model  # noqa: E402

LEFT, RIGHT = 0, 1


# The stream of ppt_model.simulate_stream with resets in the middle of it, as the Resets section of the
# specification describes them:
# - core reset (start, resync): the crossing counter is lost from start and set again by the good vertex
#   BC0 at resync, so frames in between are idle and no accept is taken; the orbit count restarts there.
#   Arm links and the readout keep running, and the event number goes on counting.
# - arm reset (arm, start): that arm's frames are missing from start until its next passing BC0 frame.
# - readout reset at r: accepts from r on start a new event count with an empty derandomizer.
# - ORBIT_LENGTH change (i, length): the local counter and both arm counters count with the new length from
#   crossing i, as after a run command whose shadows are taken at the end of crossing i-1.
# Crossings listed in uncertain keep their ring entries but mark them, so that the event bytes taken from
# them are not compared.
def simulate(params, tables, stimulus, core_resets=(), arm_resets=(), readout_resets=(), uncertain=(),
             orbit_changes=()):
    model.check_params(params, complete=True)
    orbit_length = params["ORBIT_LENGTH"]
    orbit_from = dict(orbit_changes)
    links = [model.ArmLink(orbit_length), model.ArmLink(orbit_length)]
    left_params = model.arm_parameters(params, "LEFT")
    right_params = model.arm_parameters(params, "RIGHT")
    core_start = {start: resync for start, resync in core_resets}
    arm_start = {}
    for arm, start in arm_resets:
        arm_start.setdefault(start, []).append(arm)
    uncertain = set(uncertain)

    counter = None
    orbit = -1
    waiting_for = None
    jumped = False
    frames, ring, accepts = [], [], []
    for i, (left_frame, right_frame, vertex_a, vertex_b) in enumerate(stimulus):
        if i in core_start:
            counter = None
            orbit = -1
            waiting_for = core_start[i]
            jumped = False
        for arm in arm_start.get(i, ()):
            links[arm].counter = None
            links[arm].jumped = False
        if i in orbit_from:
            orbit_length = orbit_from[i]
            for link in links:
                link.orbit_length = orbit_length

        # vertex bus and crossing counter, which wraps at once above a lowered ORBIT_LENGTH
        vertex_good, vertices = model.calibrate_vertices(vertex_a, vertex_b, params)
        bus = model.unpack_vertex_frames(vertex_a, vertex_b)
        bc0_error = False
        following = None
        if counter is not None:
            following = counter + 1
            counter = 0 if following >= orbit_length else following
        if vertex_good and bus["bc0"] and (waiting_for is None or i >= waiting_for):
            if waiting_for is not None and i != waiting_for:
                raise ValueError(f"core reset resynchronizes at {i}, not at {waiting_for}")
            waiting_for = None
            if following is not None and following < orbit_length:
                bc0_error = True
            counter = 0
        if counter == 0:
            orbit += 1

        # A counter set to 0 anywhere but at the orbit end jumps, and the arm entries of that crossing
        # and the next are stale.
        jump = counter == 0 and following is not None and following != orbit_length
        settling = jump or jumped
        jumped = jump

        # arms
        left = links[LEFT].receive(i, left_frame, counter, settling)
        right = links[RIGHT].receive(i, right_frame, counter, settling)
        if counter is None:
            frames.append((0, model.IDLE_FRAME))
            ring.append(None)
            continue

        # scoring
        sync_ok = left["good"] and right["good"] and vertex_good and not bc0_error
        left_cands = model.calibrate_arm(left_frame, left_params, tables.get("LEFT_LOG_TABLE"), left["good"])
        right_cands = model.calibrate_arm(right_frame, right_params, tables.get("RIGHT_LOG_TABLE"),
                                          right["good"])
        records = model.score_crossing(left_cands, right_cands, vertices, params, tables)
        survivors, _ = model.sort_pairs(records)
        dont_care = left["dont_care"] or right["dont_care"] or i in uncertain
        frames.append((model.DONT_CARE if dont_care else 0,
                       model.output_frame(counter, sync_ok, survivors, tables)))
        ring.append({"crossing": counter, "orbit": orbit, "left": left["stored"], "right": right["stored"],
                     "vertex_a": vertex_a, "vertex_b": vertex_b, "sync_error": not sync_ok,
                     "dont_care": dont_care})
        if vertex_good and bus["accept"]:
            accepts.append(i)

    # events, one count per readout reset
    events = []
    bounds = [0] + sorted(readout_resets) + [len(stimulus)]
    for low, high in zip(bounds, bounds[1:]):
        part = [i for i in accepts if low <= i < high]
        built, dropped = model.build_events(ring, part, params["ACCEPT_LATENCY"], 0)
        if dropped:
            raise ValueError(f"{dropped} events dropped between crossings {low} and {high}")
        for event in built:
            event["mask"] = event_mask(ring, event, params["ACCEPT_LATENCY"])
        events += built
    return {"frames": frames, "events": events, "ring": ring, "accepts": accepts}


# Bytes of an event that rest on an uncertain crossing: its frame fields and the flags byte
def event_mask(ring, event, latency):
    mask = set()
    oldest = event["accept_index"] - latency - 1
    for m in range(3):
        entry = ring[oldest + m]
        if entry is None:
            raise ValueError(f"event of accept {event['accept_index']} reads a crossing without sync")
        if entry["dont_care"]:
            base = 16 + 54 * m
            mask.update(range(base + 2, base + 54))
            mask.add(3)
    return mask


def event_hex(event, commit=None):
    text = []
    for index, byte in enumerate(event["bytes"]):
        if index in event.get("mask", ()):
            text.append("xx")
        elif commit is not None and index in (10, 11):
            text.append(commit)
        else:
            text.append(f"{byte:02x}")
    return "".join(text)
