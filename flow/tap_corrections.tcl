# Column tap corrections from a routed pass, written by scripts/tap_corrections.py
# from trial T16 of release 1.4 (runs/release_1_4.rst): each tap's mean register arrival at the slow corner
# on the routed extraction (the final stage's clock report) less its estimate
# (ps). global: less the global-route estimate once the pads were sized;
# placement: that plus the global-route estimate less the placement estimate
# before the sizing, each at the slow corner against the late estimate; the
# same at the fast corner (_fast), midway between early and late; registers:
# the registers below the tap.
# Do not edit; rerun the generator (make tap-corrections).
set tap_corrections {
  acs {placement -26.7 global -35.7 placement_fast -4.7 global_fast -11.5 registers 516}
  bmu {placement -27.5 global -35.6 placement_fast -5.1 global_fast -11.2 registers 1723}
  corridor {placement -20.6 global -37.2 placement_fast -1.7 global_fast -13.4 registers 1018}
  east {placement -23.7 global -33.5 placement_fast -4.2 global_fast -10.7 registers 180}
  input {placement -19.1 global -34.7 placement_fast 2.2 global_fast -9.9 registers 1538}
  pass {placement -24.4 global -31.7 placement_fast -5.8 global_fast -10.4 registers 289}
  survivor {placement -18.5 global -44.0 placement_fast -0.8 global_fast -16.2 registers 1823}
}
