b48eb6c42fe558af43bb91c9535c18e42a15b27c0b815725fc557b233da7aa50  build/rev1/layout/cde.def
9c98c50f134ff69383a1d3b07107da0224f8673e8bdfdd4403775d00f0ec30ae  build/rev1/layout/cde.v
