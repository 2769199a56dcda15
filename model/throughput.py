"""First-pass cycle estimate

This is an estimate of the three budgets of the first pass (head accesses,
chain reads, window reads), not a cycle-accurate model of the RTL. It
replays the searches of the sequential parse on a simple machine:

* ingress takes one beat a cycle, at most 64 residuals ahead of the commit,
  and writes one window word a beat, ahead of any read of that bank;
* every searched position reads its head bucket in order, two
  banks by hash bit 0, one access a bank and cycle, commit writes first;
  a position that a committed copy already covers dispatches no walk, and
  at most 32 searches are between head read and commit or cancel;
* each lane has two walk slots and one chain port; a granted chain read
  returns two cycles later and gives the walk its next candidate, and the
  walk slot is free once the chain entry after its last candidate is read;
* the compare reads the window word of a candidate's first symbol, and the
  next word only when every symbol of the previous word matched, two read
  ports a lane, two cycles a read; the lane extends the copy that will be
  committed past eight residuals, one word a cycle as the input arrives;
* chain and window banks serve one word a cycle; requests for one word are
  merged, and among different words of one bank a random one wins; chain
  words are written whole when both of their pairs are resolved;
* the selector commits one step a cycle once its search is done, and a
  step that is not a copy of its own search also waits for the search of
  the next position, which may start its copy one residual earlier; a
  commit cancels the searches of the positions that it covers.

Searches that a copy covers are counted up to their cancel, and their
compares stop at eight residuals.
"""

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import aalst_model as model

LOOKAHEAD = 64
LATENCY = 2
MAX_IN_FLIGHT = 32


def fold_bank(word):
    word &= 0x7FF
    return (word & 7) ^ ((word >> 3) & 7) ^ ((word >> 6) & 7) ^ ((word >> 9) & 3)


def window_words(j, m, base):
    """Window words read for candidate j of match length m, in order."""
    words = [j >> 2]
    covered = 4 - (j & 3)
    while covered < 8 and m >= covered:
        words.append((j >> 2) + len(words))
        covered += 4

    # read the word before for the earlier start at alignment 0
    if j & 3 == 0 and m >= 4 and j > base:
        words.append((j >> 2) - 1)
    return words


class Search:
    def __init__(self, position, candidates, hash_value, inserted):
        self.extension = None
        self.inserted = inserted
        self.cursor = position
        self.position = position
        self.hash = hash_value
        self.candidates = candidates
        count = len(candidates)
        reads = candidates[:7] if count == 8 else candidates
        self.chain_words = [j >> 2 for j, _ in reads]
        self.next_chain = 0
        self.chain_ready = 0
        self.known = 0
        self.window = []
        self.window_pending = 0
        self.last_data = 0
        self.chain_done = False


def compare_words(search, candidate):
    """Window words of one candidate, each with the input position it needs."""
    j, m = candidate
    words = [(word, min(search.position + 8, search.end)) for word in window_words(j, m, search.base)]
    if search.extension is not None and search.extension[0] == j:
        _, length, end = search.extension
        for word in range(words[-1][0] + 1, ((j + length - 1) >> 2) + 1):
            words.append((word, min(search.position + 4 * word + 4 - j, end)))
    return words


def build(groups):
    """Return absolute steps, searches by position, beats and group ends."""
    steps = []
    searches = {}
    beats = []
    group_end = {}
    base = 0
    for symbols in groups:
        n = len(symbols)
        recorded = []
        group_steps = model.parse_group(symbols, recorded)
        for position, candidates, inserted in recorded:
            h = model.bucket_hash(*symbols[position:position + 4])
            searches[base + position] = Search(base + position, [(base + j, m) for j, m in candidates], h, inserted)
            searches[base + position].end = base + n
            searches[base + position].base = base
            searches[base + position].accepts = model.best_candidate(candidates, position) is not None

        # the lane extends the copy that it will commit
        for kind, position, length, distance in group_steps:
            own = base + position in searches and searches[base + position].accepts
            steps.append((base + position, length, distance, kind, own))
            if kind == "copy" and length > 8:
                found = base + position if own else base + position + 1
                shift = found - base - position
                searches[found].extension = (base + position - distance + shift, length - shift, base + n)
        for start in range(0, max(n, 1), 4):
            beats.append((base + start, min(4, n - start) if n else 0))
        for position in range(base, base + n):
            group_end[position] = base + n
        base += 4 * ((n + 3) // 4)
    return steps, searches, beats, group_end


def arbitrate(rng, requests, busy):
    """Grant one word a bank, merging requests for that word."""
    granted = []
    for bank, words in requests.items():
        if bank in busy:
            continue
        granted.extend(words[rng.choice(sorted(words))])
    return granted


def simulate(groups, lanes, seed):
    rng = random.Random(seed)
    steps, searches, beats, group_end = build(groups)
    residuals = sum(len(g) for g in groups)
    order = sorted(searches)
    walks = [None] * (2 * lanes)
    lane_turn = [0] * lanes
    compares = [[] for _ in range(lanes)]
    ready = []
    in_flight = 0
    head_writes = []
    chain_writes = []
    written_chain_words = set()
    counts = dict.fromkeys(("head_reads", "head_writes", "chain_requests", "chain_grants", "chain_writes",
                            "window_requests", "window_grants", "window_writes",
                            "dispatched", "cancelled", "selector_waits"), 0)

    next_beat = 0
    received = 0
    next_head = 0
    next_step = 0
    commit = 0
    cycle = 0
    while next_step < len(steps):
        cycle += 1
        if cycle > 20 * len(steps) + 10000:
            raise RuntimeError("estimate makes no progress at step %d of %d" % (next_step, len(steps)))

        # take one beat within the lookahead
        window_busy = set()
        head_of_line = searches.get(steps[next_step][0] + (0 if steps[next_step][4] else 1)) or searches.get(steps[next_step][0])
        horizon = max(commit, head_of_line.cursor if head_of_line is not None else 0)
        if next_beat < len(beats) and beats[next_beat][0] + 4 <= horizon + LOOKAHEAD:
            start, count = beats[next_beat]
            received = start + count
            window_busy.add(fold_bank(start >> 2))
            counts["window_writes"] += 1
            next_beat += 1

        # write the head for commits, then read it in position order
        head_busy = set()
        for h in list(head_writes):
            if h & 1 not in head_busy:
                head_busy.add(h & 1)
                head_writes.remove(h)
                counts["head_writes"] += 1
        while next_head < len(order) and in_flight < MAX_IN_FLIGHT:
            search = searches[order[next_head]]
            if received < min(search.position + 8, group_end[search.position]) or search.hash & 1 in head_busy:
                break
            head_busy.add(search.hash & 1)
            counts["head_reads"] += 1
            next_head += 1
            if commit > search.position:
                continue
            counts["dispatched"] += 1
            in_flight += 1
            search.live = True
            search.data = cycle + LATENCY
            search.last_data = cycle + LATENCY
            if search.candidates:
                ready.append(search)
                search.known = 1
                search.window.append([compare_words(search, search.candidates[0]), cycle + LATENCY])
                search.window_pending = 1
            else:
                search.chain_done = True

        # start walks on free slots
        for slot, walk in enumerate(walks):
            if walk is None and ready and ready[0].data <= cycle:
                search = ready.pop(0)
                walks[slot] = search
                search.chain_ready = cycle
                compares[slot // 2].append(search)

        # chain reads, one port a lane
        chain_busy = set()
        for word in list(chain_writes):
            if fold_bank(word) not in chain_busy:
                chain_busy.add(fold_bank(word))
                chain_writes.remove(word)
                counts["chain_writes"] += 1
        requests = {}
        for lane in range(lanes):
            for k in range(2):
                slot = 2 * lane + (lane_turn[lane] + k) % 2
                search = walks[slot]
                if search is not None and search.next_chain < len(search.chain_words) and search.chain_ready <= cycle:
                    word = search.chain_words[search.next_chain]
                    requests.setdefault(fold_bank(word), {}).setdefault(word, []).append(search)
                    lane_turn[lane] = (slot + 1) % 2
                    counts["chain_requests"] += 1
                    break
        for search in arbitrate(rng, requests, chain_busy):
            counts["chain_grants"] += 1
            search.next_chain += 1
            search.chain_ready = cycle + LATENCY
            search.last_data = max(search.last_data, cycle + LATENCY)
            if search.known < len(search.candidates):
                search.window.append([compare_words(search, search.candidates[search.known]), cycle + LATENCY])
                search.known += 1
                search.window_pending += 1

        # free walks whose chain is done
        for slot, search in enumerate(walks):
            if search is not None and search.next_chain == len(search.chain_words) and search.chain_ready <= cycle:
                search.chain_done = True
                walks[slot] = None

        # window reads, two ports a lane and one for the selector
        requests = {}
        for lane in range(lanes):
            issued = 0
            for search in compares[lane]:
                for entry in search.window:
                    if issued < 2 and entry[1] <= cycle and received >= entry[0][0][1]:
                        word = entry[0][0][0]
                        requests.setdefault(fold_bank(word), {}).setdefault(word, []).append((search, entry))
                        counts["window_requests"] += 1
                        issued += 1
                if issued == 2:
                    break
        for search, entry in arbitrate(rng, requests, window_busy):
            counts["window_grants"] += 1
            search.cursor = max(search.cursor, entry[0].pop(0)[1])
            entry[1] = cycle + LATENCY if len(entry[0]) < 2 or entry[0][0][1] <= search.position + 8 else cycle + 1
            search.last_data = max(search.last_data, cycle + LATENCY)
            if not entry[0]:
                search.window.remove(entry)
                search.window_pending -= 1

        # finish searches
        for lane in range(lanes):
            for search in list(compares[lane]):
                if search.chain_done and search.window_pending == 0 and search.last_data < cycle:
                    search.done = search.last_data + 1
                    compares[lane].remove(search)

        # commit one step, waiting for the next search unless the own one found the copy
        position, length, distance, kind, own = steps[next_step]
        search = searches.get(position)
        waits = [search] if search is not None else []
        if searches.get(position + 1) is not None and not own:
            waits.append(searches[position + 1])
        search_done = all(finished(other, cycle) for other in waits)
        if not search_done:
            counts["selector_waits"] += 1
        if not search_done or received < min(position + length, group_end[position]):
            continue

        commit = position + length
        if commit == group_end[position]:
            commit += -commit % 4
        for other in waits:
            if not getattr(other, "written", False) and other.inserted:
                other.written = True
                head_writes.append(other.hash)
                if getattr(other, "live", False):
                    in_flight -= 1
        next_step += 1

        # cancel covered searches
        for other in searches_between(searches, position + 1, position + length):
            if getattr(other, "live", False) and not getattr(other, "gone", False) and not getattr(other, "written", False):
                other.gone = True
                in_flight -= 1
                counts["cancelled"] += 1
                if other in ready:
                    ready.remove(other)
                for slot, walk in enumerate(walks):
                    if walk is other:
                        walks[slot] = None
                for queue in compares:
                    if other in queue:
                        queue.remove(other)

        # write chain words whose pairs are all resolved
        for word in range(position >> 2, commit >> 2):
            if word not in written_chain_words and 4 * word + 3 < commit:
                written_chain_words.add(word)
                chain_writes.append(word)
    counts["cycles"] = cycle
    counts["residuals"] = residuals
    counts["searched_positions"] = len(order)
    return counts


def finished(search, cycle):
    if not search.candidates and getattr(search, "live", False):
        return search.data <= cycle
    return getattr(search, "done", cycle + 1) <= cycle


def searches_between(searches, low, high):
    return [searches[p] for p in range(low, high) if p in searches]


def report(name, groups, lane_counts, seed):
    print("estimate %s: %d residuals in %d groups" % (name, sum(len(g) for g in groups), len(groups)))
    results = []
    for lanes in lane_counts:
        counts = simulate(groups, lanes, seed)
        dispatched = max(1, counts["dispatched"])
        per_search = {
            "head": (counts["head_reads"] + counts["head_writes"]) / dispatched,
            "chain": counts["chain_grants"] / dispatched,
            "window": counts["window_grants"] / dispatched,
        }
        chain_loss = 1 - counts["chain_grants"] / max(1, counts["chain_requests"])
        window_loss = 1 - counts["window_grants"] / max(1, counts["window_requests"])
        rate = counts["residuals"] / counts["cycles"]
        cycles = counts["cycles"]
        print("  lanes %d: %.2f symbols per cycle (%d cycles), %d dispatched searches, %d cancelled"
              % (lanes, rate, cycles, counts["dispatched"], counts["cancelled"]))
        print("    per dispatched search: head %.2f accesses, chain %.2f reads, window %.2f reads"
              % (per_search["head"], per_search["chain"], per_search["window"]))
        print("    per cycle: head %.2f of 2, chain %.2f reads + %.2f writes of 8, window %.2f reads + %.2f writes of 8"
              % ((counts["head_reads"] + counts["head_writes"]) / cycles, counts["chain_grants"] / cycles,
                 counts["chain_writes"] / cycles, counts["window_grants"] / cycles, counts["window_writes"] / cycles))
        print("    arbitration losses: chain %.1f%% of requests, window %.1f%% of requests"
              % (100 * chain_loss, 100 * window_loss))
        results.append((lanes, rate, counts, per_search, chain_loss, window_loss))
    return results


def main(folders, lane_counts, seed):
    print("first-pass cycle estimate (an estimate of the budgets, not a cycle-accurate model of the RTL)")
    for folder in folders:
        params = model.read_hex(os.path.join(folder, "params.hex"))
        groups = model.beats_to_groups(model.read_hex(os.path.join(folder, "beats.hex")), params[3])
        report(os.path.basename(folder.rstrip("/")), groups, lane_counts, seed)
    return 0
