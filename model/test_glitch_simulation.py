import math
import subprocess
import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "scripts"))
import glitch_simulation as gs  # noqa: E402

VOLTS = 1.6
TOLERANCE = 0.005


def one_node(key, ground, hold, coupling, ramp):
    return {"key": key, "resistors": [], "ground": {"Y": ground}, "couplings": [("Y", "agg", coupling)],
            "driver": "Y", "hold": {"low": hold, "high": 2 * hold}, "ramps": {"agg": ramp}, "receivers": {"A": "Y"}}


def tree(key="tree"):
    """A driver, a branching wire and two receivers, with two aggressors of different edges."""
    return {
        "key": key,
        "resistors": [("drv:Y", "*1:1", 30.0), ("*1:1", "*1:2", 55.0), ("*1:2", "u1:A", 12.0),
                      ("*1:1", "*1:3", 80.0), ("*1:3", "u2:B", 9.0)],
        "ground": {"drv:Y": 1.2e-15, "*1:1": 0.8e-15, "*1:2": 1.5e-15, "u1:A": 1.9e-15, "*1:3": 0.6e-15,
                   "u2:B": 2.4e-15},
        "couplings": [("*1:2", "x", 2.5e-15), ("u1:A", "x", 0.7e-15), ("*1:1", "x", 0.4e-15),
                      ("*1:3", "y", 3.1e-15), ("drv:Y", "y", 0.9e-15), ("u2:B", "z", 0.0)],
        "driver": "drv:Y",
        "hold": {"low": 4200.0, "high": 7300.0},
        "ramps": {"x": 40e-12, "y": 70e-12, "z": 30e-12},
        "receivers": {"u1/A": "u1:A", "u2/B": "u2:B"},
    }


def joint(victim, held, offsets, folder):
    """The victim simulated as the circuit itself: held at its rail, every aggressor switching
    away from it at its own offset, on a fixed 0.1 ps step."""
    names = {node: f"n{number}" for number, node in enumerate(
        {victim["driver"], *victim["ground"], *(node for first, second, ohms in victim["resistors"]
                                               for node in (first, second))})}
    rail = VOLTS if held == "high" else 0.0
    lines = ["* two aggressors together", f"vrail rail 0 {rail!r}", f"rhold {names[victim['driver']]} rail "
             f"{victim['hold'][held]!r}"]
    for number, (first, second, ohms) in enumerate(victim["resistors"]):
        lines.append(f"r{number} {names[first]} {names[second]} {ohms!r}")
    for node, farads in victim["ground"].items():
        lines.append(f"cg_{names[node]} {names[node]} 0 {farads!r}")
    for number, (node, aggressor, farads) in enumerate(victim["couplings"]):
        if farads > 0:
            lines.append(f"cc{number} {names[node]} a_{aggressor} {farads!r}")
    for aggressor, ramp in victim["ramps"].items():
        start = offsets.get(aggressor, 0.0)
        begin, end = (VOLTS, 0.0) if held == "high" else (0.0, VOLTS)
        corners = [(0.0, begin)] + ([(start, begin)] if start > 0 else []) + [(start + ramp, end)]
        lines.append(f"v_{aggressor} a_{aggressor} 0 pwl({' '.join(f'{t!r} {v!r}' for t, v in corners)})")
    lines.append(".save " + " ".join(f"v({names[node]})" for node in victim["receivers"].values()))
    lines.append(".tran 1e-13 2e-9 0 1e-13")
    lines.append(".end")
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "joint.sp").write_text("\n".join(lines) + "\n")
    run = subprocess.run(["ngspice", "-b", "-r", "joint.raw", "joint.sp"], cwd=folder, capture_output=True, text=True)
    assert run.returncode == 0, run.stdout + run.stderr
    vectors, values = gs.read_raw(folder / "joint.raw")
    times = values[:, vectors.index("time")]
    return times, {pin: np.abs(values[:, vectors.index(f"v({names[node]})")] - rail)
                   for pin, node in victim["receivers"].items()}


def shifted(response, pin, times, offset):
    samples = response["receivers"][pin]
    grid = np.arange(len(samples)) * response["dt"]
    return np.interp(times - offset, grid, samples, left=0.0, right=0.0)


# CLOSED FORM
@pytest.mark.parametrize("ground, hold, coupling, ramp", [
    (15e-15, 5000.0, 5e-15, 50e-12),
    (2e-15, 10000.0, 20e-15, 20e-12),
    (100e-15, 5000.0, 5e-15, 300e-12),
    (5e-15, 1000.0, 5e-15, 37e-12),
])
def test_one_node_against_closed_form(tmp_path, ground, hold, coupling, ramp):
    result = gs.responses([one_node("one", ground, hold, coupling, ramp)], VOLTS, tmp_path)
    for held, ohms in (("low", hold), ("high", 2 * hold)):
        response = result["one"][held]["agg"]
        exact = VOLTS * ohms * coupling / ramp * (1 - math.exp(-ramp / (ohms * (ground + coupling))))
        samples = response["receivers"]["A"]
        assert response["peak"]["A"] == pytest.approx(exact, rel=TOLERANCE)
        assert samples.max() == pytest.approx(exact, rel=TOLERANCE)
        assert response["peak_time"]["A"] == pytest.approx(ramp, rel=TOLERANCE)
        # Every coupled charge leaves through the holding resistance.
        assert response["area"]["A"] == pytest.approx(VOLTS * ohms * coupling, rel=TOLERANCE)
        assert response["dt"] in (1e-12, 2e-12)
        assert samples[0] == 0.0
        assert samples[-1] < TOLERANCE * exact


# SUPERPOSITION
@pytest.mark.parametrize("held", ["low", "high"])
def test_shifted_sum_matches_aggressors_together(tmp_path, held):
    victim = tree()
    result = gs.responses([victim], VOLTS, tmp_path / "single")[victim["key"]][held]
    assert set(result) == {"x", "y", "z"}
    assert result["z"]["peak"] == {"u1/A": 0.0, "u2/B": 0.0}
    offsets = {"x": 0.0, "y": 25e-12}
    times, together = joint(victim, held, offsets, tmp_path / "joint")
    for pin, simulated in together.items():
        total = sum(shifted(result[aggressor], pin, times, offset) for aggressor, offset in offsets.items())
        peak = simulated.max()
        assert peak > 0.05
        assert total.max() == pytest.approx(peak, rel=TOLERANCE)
        inside = times <= min((len(result[aggressor]["receivers"][pin]) - 1) * result[aggressor]["dt"] + offset
                              for aggressor, offset in offsets.items())
        assert np.abs(total - simulated)[inside].max() < TOLERANCE * peak


def test_many_victims_in_one_call(tmp_path):
    victims = [tree(f"tree{number}") for number in range(3)] + [one_node("one", 15e-15, 5000.0, 5e-15, 50e-12)]
    victims[1]["hold"] = {"low": 6100.0}
    result = gs.responses(victims, VOLTS, tmp_path, jobs=2)
    assert set(result) == {"tree0", "tree1", "tree2", "one"}
    assert set(result["tree1"]) == {"low"}
    assert result["tree0"]["low"]["x"]["peak"] == result["tree2"]["low"]["x"]["peak"]
    assert result["tree1"]["low"]["x"]["peak"]["u1/A"] > result["tree0"]["low"]["x"]["peak"]["u1/A"]


def test_short_settling_time_is_extended(tmp_path, monkeypatch):
    expected = gs.responses([tree()], VOLTS, tmp_path / "normal")["tree"]
    monkeypatch.setattr(gs, "SETTLE", 1.0)
    extended = gs.responses([tree()], VOLTS, tmp_path / "short")["tree"]
    for held, by_aggressor in expected.items():
        for aggressor, response in by_aggressor.items():
            for pin, peak in response["peak"].items():
                assert extended[held][aggressor]["peak"][pin] == pytest.approx(peak, rel=1e-3)
                samples = extended[held][aggressor]["receivers"][pin]
                assert samples[-1] <= TOLERANCE * max(peak, 1e-30)


# REFUSALS
def test_floating_node_is_refused(tmp_path):
    victim = tree()
    victim["resistors"] = [resistor for resistor in victim["resistors"] if resistor[:2] != ("*1:1", "*1:3")]
    with pytest.raises(gs.SimulationError, match=r"victim tree: node \*1:3, u2:B has no resistive path"):
        gs.responses([victim], VOLTS, tmp_path)


def test_capacitor_only_node_is_refused(tmp_path):
    victim = tree()
    victim["ground"]["*1:9"] = 1e-15
    with pytest.raises(gs.SimulationError, match=r"node \*1:9 has no resistive path .* floats"):
        gs.responses([victim], VOLTS, tmp_path)


def test_missing_holding_resistance_is_refused(tmp_path):
    victim = tree()
    victim["hold"] = {"low": None}
    with pytest.raises(gs.SimulationError, match="victim tree: no holding resistance"):
        gs.responses([victim], VOLTS, tmp_path)


def test_aggressor_without_ramp_is_refused(tmp_path):
    victim = tree()
    del victim["ramps"]["y"]
    with pytest.raises(gs.SimulationError, match="aggressor y has no ramp"):
        gs.responses([victim], VOLTS, tmp_path)


def test_timeout_names_the_victims(tmp_path):
    with pytest.raises(gs.SimulationError, match="victims tree0, tree1: ngspice took longer"):
        gs.responses([tree("tree0"), tree("tree1")], VOLTS, tmp_path, timeout=1e-3)


def test_failing_deck_names_the_victim(tmp_path, monkeypatch):
    written = gs.deck_text

    def broken(circuits, volts, step, stop):
        text = written(circuits, volts, step, stop)
        if any(circuit.victim.key == "bad" for circuit in circuits):
            text = text.replace(".tran", "xbroken 1 2 nowhere\n.tran", 1)
        return text

    monkeypatch.setattr(gs, "deck_text", broken)
    with pytest.raises(gs.SimulationError, match="victim bad: ngspice failed"):
        gs.responses([tree("good"), tree("bad")], VOLTS, tmp_path)


def test_unreadable_output_names_the_victim(tmp_path, monkeypatch):
    def truncated(path):
        raise ValueError("12 data bytes do not match 3 points of 2 vectors")

    monkeypatch.setattr(gs, "read_raw", truncated)
    with pytest.raises(gs.SimulationError, match="victim tree: output of .* unreadable"):
        gs.responses([tree()], VOLTS, tmp_path)
