# Column tap corrections from a routed pass, written by scripts/tap_corrections.py
# from trial T13 of release 1.4 (runs/release_1_4.rst): each tap's mean register arrival at the slow corner
# on the routed extraction (the final stage's clock report) less its estimate
# (ps). global: less the global-route estimate once the pads were sized;
# placement: that plus the global-route estimate less the placement estimate
# before the sizing. fast_ratio: the routed mean at the fast corner over that
# at the slow corner; registers: the registers below the tap.
# Do not edit; rerun the generator (make tap-corrections).
set tap_corrections {
  acs {placement -26.6 global -36.1 fast_ratio 0.661 registers 516}
  bmu {placement -28.6 global -36.6 fast_ratio 0.656 registers 1723}
  corridor {placement -24.7 global -41.1 fast_ratio 0.663 registers 1018}
  east {placement -26.6 global -36.4 fast_ratio 0.658 registers 180}
  input {placement -19.5 global -35.3 fast_ratio 0.669 registers 1538}
  pass {placement -27.4 global -35.5 fast_ratio 0.668 registers 289}
  survivor {placement -19.2 global -47.4 fast_ratio 0.641 registers 1823}
}
