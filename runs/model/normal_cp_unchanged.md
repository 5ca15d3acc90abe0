# Normal CP unchanged

Commands, from a clone of the revision below, five worker processes each:

    cd model && python3 -m dfcmodel.studies.snr_loss --workers 5 --no-record
    cd model && python3 -m dfcmodel.studies.cleanup_snr --workers 5 --no-record
    cd model && python3 -m dfcmodel.studies.lock_time --snr 20,10 --no-record
    cd model && python3 -m dfcmodel.studies.lock_small --no-record
    cd model && python3 -m dfcmodel.studies.discriminator_sweep --no-record
    cd model && python3 -m dfcmodel.studies.delay_spread --workers 5 --no-record
    PYTHONPATH=model python3 -m dfcmodel.vectors tests/cases/CASE.yaml OUT    (every case but the planted-fault tables)
    cd tb/unit/UNIT && python3 make_vectors.py ...    (every unit generator with the arguments of its Makefile, seed 1)

Revision: 35b1947, against 6ea404b for the vector files

The model gained extended CP in every unit and a second path through the
receiver, the loop engine, the link scheduler, the scenario generator and
the studies. A case without the keys ``extended_cp`` and ``mode_changes``
must still give what it gave before, so every normal-CP study whose record
the extended runs repeat was run again without writing its record, and its
printed tables were compared line by line with the committed record. The
vector files of every case in ``tests/cases`` were written at the revision
below and at 6ea404b, the revision before the model had extended CP, and
compared byte for byte.

| check                                   | compared                                         | differences |
|-----------------------------------------|--------------------------------------------------|-------------|
| SNR loss after lock                     | 68 table lines of runs/model/snr_loss.md         | none        |
| SNR loss with and without the cleanup   | 13 table lines of runs/model/cleanup_snr.md      | none        |
| lock time, 20 and 10 dB                 | 92 table lines of runs/model/lock_time.md        | none        |
| lock time of 1- and 2-PRB allocations   | 14 table lines of runs/model/lock_small.md       | none        |
| discriminator sweep                     | 22 table lines of runs/model/discriminator_sweep.md | none     |
| delay spread and timing margin          | 58 table lines and the 109 rows that miss the bar in runs/model/delay_spread.md | none |
| vector files of 50 cases                | radio.txt, spi.txt, expect.txt, schedule.txt and summary.json | none |
| unit testbench vectors, at 373e38f      | NCO, 7 FFT cases, 3 estimator units on estimator_mix, cleanup, loop and 7 link cases | none |

The discriminator sweep prints the header of its list of wrong branches from
3 PRBs, which the record shows as "none", and the delay-spread study prints
its misses as a table where the record lists them. Both were compared by
their content. The normal-CP records therefore stand as they are, and the
model tests (every one of the 327 that passed before, unchanged) hold the
same outputs at every commit.
