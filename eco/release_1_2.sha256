867402e342cbda5c44a24365c96d6c8b483dd90e8566ae38c658e5ea94fc9502  saguenay.def of release 1.2, grade 137
93cc0fb539bbb2868be10824e84e564a9a0aa65820b9ff90a9134db58897a077  saguenay.def of release 1.2, grade 160
