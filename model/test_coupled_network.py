import math
import shutil
import subprocess
import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "scripts"))
import coupled_network as cn  # noqa: E402
import glitch_simulation as gs  # noqa: E402

VOLTS = 1.6
AGREEMENT = 0.01  # of the peak, against the simulator
DELAY_AGREEMENT = 1e-12  # s, against the simulator

# Two nets of the base's maximum extraction (ohm and fF). Some of their pins have no capacitance
# of their own, so the solver eliminates them.
EXTRACTED = {
    "net12172": {
        "driver": "*163179:Y",
        "receivers": ["*29467:DIODE", "*29466:DIODE", "*161806:A"],
        "resistors": [("*163179:Y", "*19676:4", 9.3), ("*19676:4", "*19676:6", 365.763), ("*19676:6", "*19676:8", 4.5),
                      ("*19676:8", "*19676:10", 129.279), ("*19676:10", "*19676:12", 4.5),
                      ("*19676:12", "*19676:14", 1.76456), ("*19676:14", "*161806:A", 11.8636),
                      ("*19676:14", "*29466:DIODE", 9.3), ("*19676:12", "*29467:DIODE", 9.3)],
        "ground_ff": {"*29467:DIODE": 0.0, "*29466:DIODE": 0.0, "*161806:A": 0.0898, "*163179:Y": 0.0,
                      "*19676:14": 0.15361, "*19676:12": 0.06381, "*19676:10": 3.91801, "*19676:8": 3.91801,
                      "*19676:6": 17.056, "*19676:4": 17.056},
        "couplings_ff": [("*19676:10", "net12487", 0.03814), ("*19676:10", "spare_lane0_1_low", 0.04314),
                         ("*19676:10", "spare_channel0_tap16_low", 0.0), ("*19676:10", "spare_lane0_1_low", 0.03496),
                         ("*19676:10", "spare_lane0_1_low", 0.02823), ("*19676:10", "spare_lane0_tap1_low", 0.0),
                         ("*19676:10", "net10546", 0.05338), ("*161806:A", "test_mode", 0.00621),
                         ("*19676:10", "_12064_", 0.0), ("*19676:10", "net10546", 0.01057),
                         ("*19676:10", "net10588", 0.40638)],
    },
    "_02601_": {
        "driver": "*146767:X",
        "receivers": ["*146769:A", "*164805:A", "*147118:A2", "*146789:A"],
        "resistors": [("*146767:X", "*2563:6", 11.0646), ("*2563:6", "*2563:8", 5.59332), ("*2563:8", "*2563:10", 3.29607),
                      ("*2563:10", "*146789:A", 9.3), ("*2563:10", "*147118:A2", 21.929), ("*2563:8", "*164805:A", 9.3),
                      ("*2563:6", "*146769:A", 9.3)],
        "ground_ff": {"*146769:A": 0.0, "*164805:A": 0.0, "*147118:A2": 0.09655, "*146789:A": 0.0, "*146767:X": 0.01652,
                      "*2563:10": 0.17458, "*2563:8": 0.18379, "*2563:6": 0.12228},
        "couplings_ff": [("*147118:A2", "_02604_", 0.15332), ("*147118:A2", "spare_packer_tap20_low", 0.15109),
                         ("*2563:6", "_02603_", 0.05704), ("*2563:6", "net1281", 0.04951), ("*2563:8", "_02603_", 0.02937),
                         ("*2563:8", "_02603_", 0.06981), ("*2563:8", "_02603_", 0.06826), ("*2563:8", "net1281", 0.15991),
                         ("*2563:10", "_02603_", 0.09472), ("*2563:10", "net1281", 0.09472),
                         ("*147118:A2", "_01978_", 0.00566), ("*2563:6", "_01978_", 0.01999),
                         ("*2563:8", "_01978_", 0.03729), ("*2563:10", "_01978_", 0.01431)],
    },
}


# SIMULATOR
def simulate(lines, folder):
    """ngspice on a deck, with each saved vector by name. A run that cannot be made fails."""
    assert shutil.which("ngspice"), "ngspice is not installed, so the comparison cannot run"
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "deck.sp").write_text("\n".join(lines) + "\n")
    (folder / "deck.raw").unlink(missing_ok=True)
    run = subprocess.run(["ngspice", "-b", "-r", "deck.raw", "deck.sp"], cwd=folder, capture_output=True, text=True)
    assert run.returncode == 0 and (folder / "deck.raw").exists(), run.stdout + run.stderr
    names, values = gs.read_raw(folder / "deck.raw")
    return {name: values[:, column] for column, name in enumerate(names)}


def test_simulator_is_installed():
    assert shutil.which("ngspice")


def test_a_broken_deck_fails(tmp_path):
    with pytest.raises(AssertionError):
        simulate(["* broken", "r1 a 0 1k", "xnothing a b missing", ".tran 1p 10p", ".end"], tmp_path)


# GLITCH RESPONSES
def one_node(key, ground, hold, coupling, ramp):
    return {"key": key, "resistors": [], "ground": {"Y": ground}, "couplings": [("Y", "agg", coupling)],
            "driver": "Y", "hold": {"low": hold, "high": 2 * hold}, "ramps": {"agg": ramp}, "receivers": {"A": "Y"}}


def ladder(key="ladder"):
    """A driver, a wire of five sections with a branch, a node without capacitance and three
    aggressors of different edges, one coupled by zero capacitance."""
    return {
        "key": key,
        "resistors": [("d", "w1", 45.0), ("w1", "w2", 60.0), ("w2", "w3", 75.0), ("w3", "w4", 40.0), ("w4", "r1", 15.0),
                      ("w2", "b1", 90.0), ("b1", "r2", 12.0)],
        "ground": {"d": 1.5e-15, "w1": 2.2e-15, "w2": 0.0, "w3": 3.1e-15, "w4": 1.1e-15, "r1": 2.0e-15, "b1": 1.4e-15,
                   "r2": 1.8e-15},
        "couplings": [("w1", "p", 1.2e-15), ("w3", "p", 2.6e-15), ("w4", "q", 1.9e-15), ("b1", "q", 0.8e-15),
                      ("r2", "s", 3.3e-15), ("r1", "z", 0.0)],
        "driver": "d",
        "hold": {"low": 3800.0, "high": 6900.0},
        "ramps": {"p": 35e-12, "q": 80e-12, "s": 22e-12, "z": 40e-12},
        "receivers": {"u1/A": "r1", "u2/B": "r2"},
    }


def extracted(name, hold_low=5000.0, hold_high=9000.0):
    net = EXTRACTED[name]
    ramps = {}
    for number, (node, other, farads) in enumerate(net["couplings_ff"]):
        ramps.setdefault(other, (25 + 15 * len(ramps)) * 1e-12)
    return {"key": name, "resistors": net["resistors"],
            "ground": {node: farads * 1e-15 for node, farads in net["ground_ff"].items()},
            "couplings": [(node, other, farads * 1e-15) for node, other, farads in net["couplings_ff"]],
            "driver": net["driver"], "hold": {"low": hold_low, "high": hold_high}, "ramps": ramps,
            "receivers": {pin: pin for pin in net["receivers"]}}


def on_grid(response, pin, times):
    samples = response["receivers"][pin]
    return np.interp(times, np.arange(len(samples)) * response["dt"], samples, right=0.0)


def span(response, pin):
    return (len(response["receivers"][pin]) - 1) * response["dt"]


def assert_agrees(solved, simulated):
    for held, by_aggressor in simulated.items():
        assert set(solved[held]) == set(by_aggressor)
        for aggressor, reference in by_aggressor.items():
            response = solved[held][aggressor]
            for pin, peak in reference["peak"].items():
                where = f"{held} {aggressor} {pin}"
                if peak == 0.0:
                    assert response["peak"][pin] == 0.0, where
                    continue
                assert response["peak"][pin] == pytest.approx(peak, rel=AGREEMENT), where
                assert response["area"][pin] == pytest.approx(reference["area"][pin], rel=AGREEMENT), where
                moments = np.array([response["peak_time"][pin], reference["peak_time"][pin]])
                assert on_grid(response, pin, moments).min() > (1 - AGREEMENT) * peak, where
                times = np.arange(0.0, min(span(response, pin), span(reference, pin)), 1e-12)
                assert np.abs(on_grid(response, pin, times) - on_grid(reference, pin, times)).max() < AGREEMENT * peak, where


@pytest.mark.parametrize("ground, hold, coupling, ramp", [
    (15e-15, 5000.0, 5e-15, 50e-12),
    (2e-15, 10000.0, 20e-15, 20e-12),
    (100e-15, 5000.0, 5e-15, 300e-12),
    (5e-15, 1000.0, 5e-15, 37e-12),
])
def test_one_node_against_closed_form(ground, hold, coupling, ramp):
    result = cn.responses([one_node("one", ground, hold, coupling, ramp)], VOLTS, jobs=1)
    for held, ohms in (("low", hold), ("high", 2 * hold)):
        response = result["one"][held]["agg"]
        exact = VOLTS * ohms * coupling / ramp * (1 - math.exp(-ramp / (ohms * (ground + coupling))))
        samples = response["receivers"]["A"]
        assert response["peak"]["A"] == pytest.approx(exact, rel=1e-6)
        assert response["peak_time"]["A"] == pytest.approx(ramp, rel=1e-6)
        assert response["area"]["A"] == pytest.approx(VOLTS * ohms * coupling, rel=1e-6)
        assert samples.dtype == np.float32 and samples[0] == 0.0
        assert samples.max() <= exact * (1 + 1e-6)
        assert samples[-1] < gs.TAIL * exact <= samples[-2]


@pytest.mark.parametrize("victim", [ladder(), extracted("net12172"), extracted("_02601_", 3000.0, 12000.0)],
                         ids=["ladder", "net12172", "_02601_"])
def test_glitches_match_the_simulator(tmp_path, victim):
    solved = cn.responses([victim], VOLTS, jobs=1)[victim["key"]]
    simulated = gs.responses([victim], VOLTS, tmp_path)[victim["key"]]
    assert set(solved) == {"low", "high"}
    assert_agrees(solved, simulated)


def test_workers_give_the_same_responses():
    victims = [ladder("a"), extracted("net12172"), ladder("b"), extracted("_02601_"), one_node("one", 5e-15, 3e3, 2e-15, 3e-11)]
    victims[2]["hold"] = {"low": 5100.0}
    alone = cn.responses(victims, VOLTS, jobs=1)
    shared = cn.responses(victims, VOLTS, jobs=3)
    assert list(shared) == [victim["key"] for victim in victims]
    assert set(shared["b"]) == {"low"}
    for key, levels in alone.items():
        for held, by_aggressor in levels.items():
            for aggressor, response in by_aggressor.items():
                other = shared[key][held][aggressor]
                assert other["dt"] == response["dt"] and other["peak"] == response["peak"]
                for pin, samples in response["receivers"].items():
                    assert np.array_equal(other["receivers"][pin], samples)


def test_longer_steps_keep_to_the_lines():
    victims = [ladder(), extracted("net12172"), one_node("slow", 100e-15, 5000.0, 5e-15, 300e-12)]
    fine = cn.responses(victims, VOLTS, jobs=1, steps=(1e-12,))
    coarse = cn.responses(victims, VOLTS, jobs=1, steps=(1e-12, 2e-12, 5e-12, 10e-12))
    steps = set()
    for key, levels in fine.items():
        for held, by_aggressor in levels.items():
            for aggressor, response in by_aggressor.items():
                other = coarse[key][held][aggressor]
                steps.add(other["dt"])
                for pin, samples in response["receivers"].items():
                    times = np.arange(len(samples)) * 1e-12
                    line = on_grid(other, pin, times)
                    assert np.abs(line - samples).max() <= 1.001 * gs.COARSE_ERROR * response["peak"][pin] + 1e-7
    assert max(steps) > 1e-12


# DELAY CHANGES
def delay_nets(victim_ohms=900.0):
    """A victim tree, a ladder and a short wire coupled to it, each coupling listed on both sides."""
    victim = {
        "resistors": [("v:Y", "v1", 30.0), ("v1", "v2", 55.0), ("v2", "u1:A", 12.0), ("v1", "v3", 80.0),
                      ("v3", "u2:B", 9.0)],
        "ground": {"v:Y": 1.2e-15, "v1": 0.8e-15, "v2": 1.5e-15, "u1:A": 3.9e-15, "v3": 0.0, "u2:B": 4.4e-15},
        "couplings": [("v2", "x", "x2", 2.5e-15), ("u1:A", "x", "x3", 0.7e-15), ("v1", "x", "x1", 0.4e-15),
                      ("v3", "y", "y1", 3.1e-15), ("v:Y", "y", "y:Y", 0.9e-15), ("u2:B", "quiet", "q1", 1.5e-15)],
        "driver_node": "v:Y",
        "driver": {"resistance": victim_ohms, "slew": {"rise": 60e-12, "fall": 45e-12}, "thresholds": (0.2, 0.8)},
    }
    x = {
        "resistors": [("x:Y", "x1", 40.0), ("x1", "x2", 70.0), ("x2", "x3", 50.0)],
        "ground": {"x:Y": 1e-15, "x1": 1.0e-15, "x2": 2e-15, "x3": 3e-15},
        "couplings": [("x2", "v", "v2", 2.5e-15), ("x3", "v", "u1:A", 0.7e-15), ("x1", "v", "v1", 0.4e-15)],
        "driver_node": "x:Y",
        "driver": {"resistance": {"rise": 1500.0, "fall": 1100.0}, "slew": {"rise": 30e-12, "fall": 25e-12},
                   "thresholds": (0.2, 0.8)},
    }
    y = {
        "resistors": [("y:Y", "y1", 20.0)],
        "ground": {"y:Y": 1e-15, "y1": 2.0e-15},
        "couplings": [("y1", "v", "v3", 3.1e-15), ("y:Y", "v", "v:Y", 0.9e-15)],
        "driver_node": "y:Y",
        "driver": {"resistance": 4000.0, "slew": {"rise": 80e-12, "fall": 70e-12}, "thresholds": (0.1, 0.9)},
    }
    return {"v": victim, "x": x, "y": y}


def delay_job(key="v", edge="rise", against=None, along=None):
    return {"key": key, "net": "v", "edge": edge, "volts": VOLTS,
            "receivers": {"u1/A": "u1:A", "u2/B": "u2:B", "driver": "v:Y"},
            "against": against or {}, "with": along or {}}


def network_lines(prefix, net, fit, rising, start):
    lines = [f"r{prefix}{number} {prefix}{a} {prefix}{b} {float(ohms)!r}"
             for number, (a, b, ohms) in enumerate(net.resistors)]
    low, high = (0.0, 1.0) if rising else (1.0, 0.0)
    lines.append(f"v{prefix}s {prefix}s 0 pwl(0 {low} {start!r} {low} {start + max(fit.ramp, 1e-15)!r} {high})")
    lines.append(f"r{prefix}s {prefix}s {prefix}0 {float(fit.network.ohms)!r}")
    return lines


def simulated_delays(nets, job, offsets, folder):
    """Each receiver's last 50% crossing, less the victim driver's quiet one, with every listed
    neighbour's own edge copied by a controlled source onto its couplings, or quiet neighbours
    where offsets is None."""
    parsed = {name: cn.Net(name, spec) for name, spec in nets.items()}
    victim = parsed[job["net"]]
    edge = job["edge"]
    own = cn.Edge(victim, edge)
    start = 100e-12
    reference = start + own.lead
    lines = ["* coupled delay"] + network_lines("v", victim, own, edge == "rise", start)
    grounded = victim.capacitance.copy()
    for side, other_edge in (("against", cn.OPPOSITE[edge]), ("with", edge)):
        for other in job[side]:
            net = parsed[other]
            fit = cn.Edge(net, other_edge)
            moment = reference + (offsets or {}).get(other, 0.0) - fit.lead
            lines += network_lines(f"n{other}", net, fit, other_edge == "rise", moment)
            lines += [f"cn{other}{node} n{other}{node} 0 {float(farads)!r}" for node, farads in enumerate(net.capacitance)]
            for number, (node, other_node, farads) in enumerate(victim.coupled[other]):
                copy = f"c{other}{number}"
                if offsets is None:
                    lines.append(f"v{copy} {copy} 0 {0.0 if other_edge == 'rise' else 1.0}")
                else:
                    lines.append(f"e{copy} {copy} 0 n{other}{net.index[other_node]} 0 1")
                lines.append(f"cc{copy} v{node} {copy} {float(farads)!r}")
                grounded[node] -= farads
    lines += [f"cv{node} v{node} 0 {float(farads)!r}" for node, farads in enumerate(grounded) if farads > 1e-24]
    receivers = {pin: victim.index[node] for pin, node in job["receivers"].items()}
    lines += [".save " + " ".join(f"v(v{node})" for node in set(receivers.values())),
              ".options reltol=1e-6 abstol=1e-12 vntol=1e-9", f".tran 0.02p {start + 2e-9!r} 0 0.05p", ".end"]
    vectors = simulate(lines, folder)
    times = vectors["time"]
    found = {}
    low, high = victim.thresholds[edge]
    for pin, node in receivers.items():
        wave = vectors[f"v(v{node})"]
        wave = wave if edge == "rise" else 1 - wave
        found[pin] = {}
        for level in (0.5, low, high):
            index = np.flatnonzero((wave[:-1] < level) & (wave[1:] >= level))[-1]
            share = (level - wave[index]) / (wave[index + 1] - wave[index])
            found[pin][level] = times[index] + share * (times[index + 1] - times[index]) - reference
    return found


@pytest.mark.parametrize("edge", ["rise", "fall"])
def test_source_ramp_gives_the_timer_slew(tmp_path, edge):
    nets = delay_nets()
    net = cn.Net("v", nets["v"])
    fit = cn.Edge(net, edge)
    assert fit.matched and fit.ramp > 0
    crossings = simulated_delays(nets, delay_job(edge=edge), None, tmp_path)["driver"]
    low, high = net.thresholds[edge]
    assert abs(crossings[0.5]) < 0.05e-12
    assert crossings[high] - crossings[low] == pytest.approx(net.slews[edge], rel=2e-3)


@pytest.mark.parametrize("edge, side, offsets", [
    ("rise", "against", {"x": 10e-12, "y": -5e-12}),
    ("fall", "against", {"x": -12e-12, "y": 20e-12}),
    ("fall", "with", {"x": -7e-12, "y": 3e-12}),
    ("rise", "with", {"x": 0.0, "y": -30e-12}),
])
def test_fixed_placements_match_the_simulator(tmp_path, edge, side, offsets):
    nets = delay_nets()
    fixed = {other: (offset, offset) for other, offset in offsets.items()}
    job = delay_job(edge=edge, against=fixed if side == "against" else None, along=fixed if side == "with" else None)
    solved = cn.delay_changes(nets, [job], jobs=1)["v"]
    quiet = simulated_delays(nets, job, None, tmp_path / "quiet")
    noisy = simulated_delays(nets, job, offsets, tmp_path / "noisy")
    label = "late" if side == "against" else "early"
    low, high = cn.Net("v", nets["v"]).thresholds[edge]
    for pin, result in solved.items():
        change = noisy[pin][0.5] - quiet[pin][0.5]
        assert abs(change) > 3e-12, pin
        assert result["quiet_delay"] == pytest.approx(quiet[pin][0.5], abs=0.1e-12)
        assert result["quiet_slew"] == pytest.approx(quiet[pin][high] - quiet[pin][low], abs=0.1e-12)
        assert result[f"{label}_delay"] == pytest.approx(change, abs=DELAY_AGREEMENT)
        slew = noisy[pin][high] - noisy[pin][low] - (quiet[pin][high] - quiet[pin][low])
        assert result[f"{label}_slew"] == pytest.approx(slew, abs=DELAY_AGREEMENT)
        assert result[f"{label}_placements"] == pytest.approx(offsets, abs=1e-15)
        assert result["slow_sources"] == []


@pytest.mark.parametrize("side", ["against", "with"])
def test_bound_covers_every_placement(side):
    nets = delay_nets()
    step = 1e-12
    spans = {"x": (-30e-12, 20e-12), "y": (-10e-12, 40e-12)}
    label, sign = ("late", 1.0) if side == "against" else ("early", -1.0)
    bound = cn.delay_changes(nets, [delay_job(against=spans if side == "against" else None,
                                              along=spans if side == "with" else None)], step=step)["v"]

    # Every placement on a coarse lattice of the ranges, and those reported as reaching the bound
    sampled = [{"x": x * 1e-12, "y": y * 1e-12} for x in range(-30, 21, 10) for y in range(-10, 41, 10)]
    sampled += [bound[pin][f"{label}_placements"] for pin in bound]
    jobs = []
    for number, offsets in enumerate(sampled):
        fixed = {other: (offset, offset) for other, offset in offsets.items()}
        jobs.append(delay_job(f"v{number}", against=fixed if side == "against" else None,
                              along=fixed if side == "with" else None))
    fixed = cn.delay_changes(nets, jobs, jobs=2, step=step)
    for pin, result in bound.items():
        limit = result[f"{label}_delay"]
        reached = [fixed[job["key"]][pin][f"{label}_delay"] for job in jobs]
        assert sign * limit > 0
        assert all(sign * value <= sign * limit + 1e-15 for value in reached), pin
        assert sign * max(reached, key=lambda value: sign * value) >= sign * limit - step, pin
        chosen = result[f"{label}_placements"]
        assert set(chosen) == {"x", "y"}
        assert all(spans[other][0] - step <= offset <= spans[other][1] + step for other, offset in chosen.items())


def test_anywhere_is_at_least_any_range():
    nets = delay_nets()
    jobs = [delay_job("ranged", against={"x": (-20e-12, 20e-12), "y": (0.0, 10e-12)}),
            delay_job("anywhere", against={"x": None, "y": None}),
            delay_job("mixed", against={"x": None, "y": (0.0, 10e-12)}),
            delay_job("alone", edge="fall")]
    result = cn.delay_changes(nets, jobs, jobs=2)
    for pin in result["ranged"]:
        assert result["anywhere"][pin]["late_delay"] >= result["mixed"][pin]["late_delay"]
        assert result["mixed"][pin]["late_delay"] >= result["ranged"][pin]["late_delay"] > 0
        assert result["alone"][pin]["late_delay"] == result["alone"][pin]["early_delay"] == 0.0
        assert result["alone"][pin]["late_placements"] == result["alone"][pin]["early_placements"] == {}


def test_a_slow_driver_is_reported():
    nets = delay_nets(victim_ohms=20000.0)
    result = cn.delay_changes(nets, [delay_job(against={"x": None})], jobs=1)["v"]
    fit = cn.Edge(cn.Net("v", nets["v"]), "rise")
    assert fit.ramp == 0.0 and not fit.matched
    for pin, found in result.items():
        assert found["slow_sources"] == ["v rise"]
        assert found["quiet_slew"] > nets["v"]["driver"]["slew"]["rise"]


def test_a_neighbour_too_slow_gets_a_lower_resistance():
    nets = delay_nets()
    nets["x"]["driver"] = dict(nets["x"]["driver"], resistance=20000.0, fit="resistance")
    net = cn.Net("x", nets["x"])
    fit = cn.Edge(net, "rise")
    assert fit.matched and fit.network.ohms < 20000.0
    low, high = net.thresholds["rise"]
    first, last = cn.driver_crossings(fit.network, fit.ramp, [low, high])
    assert last - first == pytest.approx(net.slews["rise"], rel=2e-3)
    slower = dict(nets, x=dict(nets["x"], driver=dict(nets["x"]["driver"], fit="ramp")))
    fitted = cn.delay_changes(nets, [delay_job(against={"x": None})], jobs=1)["v"]
    kept = cn.delay_changes(slower, [delay_job(against={"x": None})], jobs=1)["v"]
    for pin in fitted:
        assert fitted[pin]["late_delay"] > kept[pin]["late_delay"]


@pytest.mark.parametrize("held", ["low", "high"])
def test_glitches_from_neighbour_edges_match_ramps(held):
    # A neighbour of one node driven through a tiny resistance has the fitted ramp as its edge
    # where it couples, so its glitch is the ramp's.
    victim = ladder()
    nets = {"v": {"resistors": victim["resistors"], "ground": victim["ground"],
                  "couplings": [(node, other, f"{other}:Y", farads) for node, other, farads in victim["couplings"]],
                  "driver_node": "d",
                  "driver": {"resistance": {"rise": victim["hold"]["low"], "fall": victim["hold"]["high"]},
                             "slew": {"rise": 50e-12, "fall": 50e-12}, "thresholds": (0.2, 0.8), "fit": "none"}}}
    for other, ramp in victim["ramps"].items():
        nets[other] = {"resistors": [], "ground": {f"{other}:Y": 1e-15}, "couplings": [], "driver_node": f"{other}:Y",
                       "driver": {"resistance": 1.0, "slew": {"rise": 0.6 * ramp, "fall": 0.6 * ramp},
                                  "thresholds": (0.2, 0.8)}}
    found = cn.glitch_waves(nets, [{"key": "v", "net": "v", "held": held, "volts": VOLTS,
                                    "receivers": victim["receivers"], "neighbours": ["p", "q", "s", "z"]}], jobs=1)["v"]
    assert all(float(np.max(wave)) == 0.0 for wave in found["z"]["receivers"].values())
    ramped = cn.responses([victim], VOLTS, jobs=1)[victim["key"]][held]
    for other in ("p", "q", "s"):
        for pin in victim["receivers"]:
            expected = float(np.max(ramped[other]["receivers"][pin]))
            assert float(np.max(found[other]["receivers"][pin])) == pytest.approx(expected, rel=0.02)
            assert found[other]["area"][pin] == pytest.approx(ramped[other]["area"][pin], rel=0.02)


def test_glitches_refuse_an_unknown_neighbour():
    nets = delay_nets()
    nets["v"]["driver"] = dict(nets["v"]["driver"], fit="none")
    with pytest.raises(cn.SimulationError):
        cn.glitch_waves(nets, [{"key": "v", "net": "v", "held": "low", "volts": VOLTS, "receivers": {"u1/A": "u1:A"},
                                "neighbours": ["nobody"]}], jobs=1)


# REFUSALS
def refused_victim(change):
    victim = ladder()
    change(victim)
    return victim


@pytest.mark.parametrize("change, message", [
    (lambda victim: victim["resistors"].remove(("w2", "b1", 90.0)), r"node b1, r2 has no resistive path"),
    (lambda victim: victim["ground"].update({"w9": 1e-15}), r"node w9 has no resistive path"),
    (lambda victim: victim["ground"].update({"w3": -1e-15}), r"ground capacitance -1e-15 F at w3"),
    (lambda victim: victim["couplings"].append(("w3", "p", math.nan)), r"coupling nan F from w3 to p"),
    (lambda victim: victim["resistors"].append(("w3", "w4", math.inf)), r"resistor w3 w4 of inf ohm"),
    (lambda victim: victim.update(receivers={}), r"victim ladder: no receivers"),
    (lambda victim: victim.update(hold={"low": None}), r"no holding resistance"),
])
def test_glitch_faults_are_refused(change, message):
    with pytest.raises(gs.SimulationError, match=message):
        cn.responses([refused_victim(change)], VOLTS, jobs=1)
    with pytest.raises(gs.SimulationError, match=message):
        cn.responses([ladder("other"), refused_victim(change)], VOLTS, jobs=2)


def test_a_victim_given_twice_is_refused():
    with pytest.raises(gs.SimulationError, match="victim ladder is given twice"):
        cn.responses([ladder(), ladder()], VOLTS)


def refused_nets(change):
    nets = delay_nets()
    change(nets)
    return nets


@pytest.mark.parametrize("change, job, message", [
    (lambda nets: nets["v"]["resistors"].remove(("v1", "v3", 80.0)), {}, r"net v: node .* has no resistive path"),
    (lambda nets: nets["x"]["ground"].update({"x2": -2e-15}), {}, r"net x: ground capacitance -2e-15 F at x2"),
    (lambda nets: nets["y"]["driver"].update(resistance=0.0), {}, r"net y: driver resistance 0.0 ohm"),
    (lambda nets: nets["x"]["driver"]["slew"].pop("fall"), {}, r"net x: no driver resistance or slew for the fall"),
    (lambda nets: nets.pop("y"), {}, r"job v: unknown neighbour y"),
    (lambda nets: nets["v"]["couplings"].append(("v2", "x", "x7", 1e-15)), {}, r"couples to node x7, which is not"),
    (lambda nets: None, {"receivers": {}}, r"job v: no receivers"),
    (lambda nets: None, {"receivers": {"u9/A": "u9:A"}}, r"receiver u9/A at u9:A, which is not a node of v"),
    (lambda nets: None, {"edge": "up"}, r"edge 'up' is neither rise nor fall"),
    (lambda nets: None, {"against": {"x": (5e-12, -5e-12)}}, r"neighbour x has the range"),
])
def test_delay_faults_are_refused(change, job, message):
    spec = delay_job(against={"x": None, "y": (0.0, 1e-11)})
    spec.update(job)
    with pytest.raises(gs.SimulationError, match=message):
        cn.delay_changes(refused_nets(change), [spec], jobs=2)
