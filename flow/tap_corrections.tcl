# Column tap corrections from a routed pass, written by scripts/tap_corrections.py
# from run trial T2 of release 1.5 (runs/release_1_5.rst): each tap's mean register arrival at the slow corner
# on the routed extraction (the final stage's clock report) less its estimate
# (ps). global: less the global-route estimate once the pads were sized;
# placement: that plus the global-route estimate less the placement estimate
# before the sizing, each at the slow corner against the late estimate; the
# same at the fast corner (_fast), midway between early and late; registers:
# the registers below the tap.
# Do not edit; rerun the generator (make tap-corrections).
set tap_corrections {
  acs {placement -25.8 global -37.1 placement_fast -3.8 global_fast -11.5 registers 510}
  bmu {placement -27.4 global -35.0 placement_fast -4.9 global_fast -10.1 registers 1723}
  corridor {placement -23.8 global -41.0 placement_fast -3.8 global_fast -16.1 registers 1043}
  east {placement -24.8 global -35.5 placement_fast -4.9 global_fast -12.4 registers 158}
  input {placement -18.2 global -34.7 placement_fast 3.1 global_fast -9.8 registers 1532}
  pass {placement -25.4 global -33.6 placement_fast -6.2 global_fast -11.4 registers 289}
  survivor {placement -18.4 global -46.4 placement_fast -0.1 global_fast -18.6 registers 1832}
}
