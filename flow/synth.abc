&get -n
&st
&nf
&put
buffer -c
topo
stime -c
upsize -c
dnsize -c
