Capacitance of the kit's DECAP cells between VDD and VSS at TT, 0.7 V, from their transistors

* each cell is a cross-coupled pair of RVT fins (the kit's CDL: 3 fins a side in DECAPx1, 30 in
* DECAPx10); wiring inside the cell is left out
.include /opt/pdk/asap7/models/ngspice/7nm_TT.pm

.subckt decap vdd vss fins=3
Nn gate_p gate_n vss vss nmos_rvt l=20n nfin={fins}
Np gate_n gate_p vdd vdd pmos_rvt l=20n nfin={fins}
.ends

Vx1 vdd1 0 dc 0.7 ac 1
X1 vdd1 0 decap fins=3
Vx2 vdd2 0 dc 0.7 ac 1
X2 vdd2 0 decap fins=6
Vx4 vdd4 0 dc 0.7 ac 1
X4 vdd4 0 decap fins=12
Vx6 vdd6 0 dc 0.7 ac 1
X6 vdd6 0 decap fins=18
Vx10 vdd10 0 dc 0.7 ac 1
X10 vdd10 0 decap fins=30

.control
pre_osdi /opt/pdk/asap7/models/osdi/bsimcmg.osdi
op
let leak_x10 = -i(vx10)
print leak_x10
ac lin 1 1e9 1e9
let c_x1 = -imag(i(vx1)) / (2 * pi * 1e9)
let c_x2 = -imag(i(vx2)) / (2 * pi * 1e9)
let c_x4 = -imag(i(vx4)) / (2 * pi * 1e9)
let c_x6 = -imag(i(vx6)) / (2 * pi * 1e9)
let c_x10 = -imag(i(vx10)) / (2 * pi * 1e9)
print c_x1 c_x2 c_x4 c_x6 c_x10
.endc
.end
