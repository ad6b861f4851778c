// ============================================================================
// generator.cpp : pileup-like events and generator categories
// ============================================================================

#include "generator.h"

#include <algorithm>

namespace pf {

// ---------------------------------------------------------------- limits
constexpr int kBoardLow  = -192;
constexpr int kBoardHigh = 191;
constexpr int kLaneTracks  = kTrackLanes * kSlots;
constexpr int kLaneEm      = kClusterLanes * kSlots;
constexpr int kLaneHadrons = kClusterLanes * kSlots;
constexpr int kLaneMuons   = kMuonLanes * (kSlots - 1);

static int boardClamp(int value) { return std::clamp(value, kBoardLow, kBoardHigh); }
static int ptClamp(int value) { return std::clamp(value, 0, 16383); }
static int zClamp(int value) { return std::clamp(value, -512, 511); }

// ---------------------------------------------------------------- frames
EventInput buildEvent(const EventPlan& plan, int number)
{
    EventInput event;
    for (int lane = 0; lane < kInputLanes; lane++) {
        const LanePlan& lanePlan = plan.lanes[size_t(lane)];
        if (!lanePlan.present)
            continue;

        LaneInput& entry = event.lanes[size_t(lane)];
        entry.present = true;
        entry.skew = lanePlan.skew;
        entry.bits = packFrame(number & 0xFF, 0, lanePlan.words);
        for (int bit : lanePlan.flips)
            entry.bits[size_t(bit)] ^= 1;
    }
    event.swapFile = plan.swapFile;
    if (!plan.note.empty())
        event.notes.push_back("# " + plan.note);
    return event;
}

// ---------------------------------------------------------------- placement
static void placeType(Random& random, const std::vector<uint64_t>& words, EventPlan& plan,
                      int firstLane, int lanes, int firstSlot)
{
    std::vector<std::pair<int, int>> positions;
    for (int slot = firstSlot; slot < kSlots; slot++)
        for (int lane = firstLane; lane < firstLane + lanes; lane++)
            positions.emplace_back(lane, slot);

    for (size_t i = positions.size(); i > 1; i--)
        std::swap(positions[i - 1], positions[size_t(random.below(int(i)))]);

    for (size_t i = 0; i < words.size() && i < positions.size(); i++)
        plan.lanes[size_t(positions[i].first)].words[size_t(positions[i].second)] = words[i];
}

void placeObjects(Random& random, const Objects& objects, EventPlan& plan)
{
    placeType(random, objects.tracks, plan, kTrackLane0, kTrackLanes, 0);
    placeType(random, objects.em, plan, kEmLane0, kClusterLanes, 0);
    placeType(random, objects.hadrons, plan, kHadronLane0, kClusterLanes, 0);
    placeType(random, objects.muons, plan, kMuonLane0, kMuonLanes, 1);
}

void setVertex(EventPlan& plan, bool valid, int z, bool laneOffsets)
{
    for (int lane = kMuonLane0; lane < kMuonLane0 + kMuonLanes; lane++)
        plan.lanes[size_t(lane)].words[0] =
            makeVertex(valid, z + (laneOffsets ? lane - kMuonLane0 : 0));
}

// ---------------------------------------------------------------- physics
static uint64_t pileupTrack(Random& random, int eta, int phi)
{
    int pt = ptClamp(8 + 8 * random.geometric() + random.below(8));
    return makeTrack(pt, eta, phi, zClamp(random.gaussian(110)), random.below(2),
                     random.below(8));
}

static uint64_t vertexTrack(Random& random, int pt, int eta, int phi, int vertexZ)
{
    return makeTrack(ptClamp(pt), boardClamp(eta), boardClamp(phi),
                     zClamp(vertexZ + random.gaussian(3)), random.below(2), random.below(8));
}

static void addJet(Random& random, Objects& objects, int vertexZ, int eta, int phi, int pt)
{
    int charged = random.range(3, 8);
    int chargedPt = pt * random.range(55, 75) / 100;
    std::vector<int> shares(static_cast<size_t>(charged));
    int shareSum = 0;
    for (int& share : shares) {
        share = random.range(1, 8);
        shareSum += share;
    }

    // hadronic clusters behind the charged tracks
    int clusters = charged > 5 ? 2 : 1;
    std::vector<int> clusterPt(static_cast<size_t>(clusters), 0);
    std::vector<int> clusterEta(static_cast<size_t>(clusters), 0);
    std::vector<int> clusterPhi(static_cast<size_t>(clusters), 0);
    for (int k = 0; k < clusters; k++) {
        clusterEta[size_t(k)] = boardClamp(eta + random.gaussian(6));
        clusterPhi[size_t(k)] = boardClamp(phi + random.gaussian(6));
    }

    for (int i = 0; i < charged; i++) {
        int trackPt = std::max(4, chargedPt * shares[size_t(i)] / shareSum);
        objects.tracks.push_back(vertexTrack(random, trackPt, eta + random.gaussian(10),
                                             phi + random.gaussian(10), vertexZ));
        clusterPt[size_t(i % clusters)] += trackPt * random.range(70, 110) / 100;
    }

    int neutralPt = pt * random.range(5, 20) / 100;
    for (int k = 0; k < clusters; k++)
        objects.hadrons.push_back(makeCluster(ptClamp(clusterPt[size_t(k)] + neutralPt / clusters),
                                              clusterEta[size_t(k)], clusterPhi[size_t(k)]));

    // photons
    int photons = random.range(1, 3);
    int photonPt = pt * random.range(10, 25) / 100 / photons;
    for (int k = 0; k < photons; k++)
        objects.em.push_back(makeCluster(ptClamp(std::max(4, photonPt)),
                                         boardClamp(eta + random.gaussian(14)),
                                         boardClamp(phi + random.gaussian(14))));
}

static void addElectron(Random& random, Objects& objects, int vertexZ, int eta, int phi)
{
    int pt = random.range(40, 200);
    objects.tracks.push_back(vertexTrack(random, pt, eta, phi, vertexZ));
    objects.em.push_back(makeCluster(ptClamp(pt * random.range(85, 115) / 100),
                                     boardClamp(eta + random.gaussian(2)),
                                     boardClamp(phi + random.gaussian(2))));
}

static void addMuon(Random& random, Objects& objects, int vertexZ, int eta, int phi)
{
    int pt = random.range(40, 400);
    uint64_t track = vertexTrack(random, pt, eta, phi, vertexZ);
    objects.tracks.push_back(track);
    objects.muons.push_back(makeMuon(ptClamp(pt * random.range(80, 120) / 100),
                                     boardClamp(eta + random.gaussian(4)),
                                     boardClamp(phi + random.gaussian(4)),
                                     trackChargeOf(track), random.below(16)));
}

static uint64_t pileupCluster(Random& random, bool hadronic)
{
    int step = hadronic ? 12 : 4;
    int pt = (hadronic ? 8 : 4) + step * random.geometric() + random.below(step);
    return makeCluster(ptClamp(pt), random.range(kBoardLow, kBoardHigh),
                       random.range(kBoardLow, kBoardHigh));
}

static uint64_t fakeMuon(Random& random)
{
    return makeMuon(random.range(12, 80), random.range(kBoardLow, kBoardHigh),
                    random.range(kBoardLow, kBoardHigh), random.below(2), random.below(16));
}

static void truncate(Objects& objects)
{
    if (objects.tracks.size() > size_t(kLaneTracks))
        objects.tracks.resize(size_t(kLaneTracks));
    if (objects.em.size() > size_t(kLaneEm))
        objects.em.resize(size_t(kLaneEm));
    if (objects.hadrons.size() > size_t(kLaneHadrons))
        objects.hadrons.resize(size_t(kLaneHadrons));
    if (objects.muons.size() > size_t(kLaneMuons))
        objects.muons.resize(size_t(kLaneMuons));
}

static void addPileup(Random& random, Objects& objects, int tracks, int em, int hadrons)
{
    for (int i = 0; i < tracks; i++)
        objects.tracks.push_back(pileupTrack(random, random.range(kBoardLow, kBoardHigh),
                                             random.range(kBoardLow, kBoardHigh)));
    for (int i = 0; i < em; i++)
        objects.em.push_back(pileupCluster(random, false));
    for (int i = 0; i < hadrons; i++)
        objects.hadrons.push_back(pileupCluster(random, true));
}

Objects pileupObjects(Random& random, int vertexZ, bool full)
{
    Objects objects;
    int jets = random.range(1, 3);
    for (int j = 0; j < jets; j++)
        addJet(random, objects, vertexZ, random.range(-170, 170), random.range(-170, 170),
               random.range(80, 600));
    if (random.chance(30))
        addElectron(random, objects, vertexZ, random.range(-180, 180), random.range(-180, 180));
    if (random.chance(30))
        addMuon(random, objects, vertexZ, random.range(-180, 180), random.range(-180, 180));
    if (random.chance(20))
        objects.muons.push_back(fakeMuon(random));

    if (full) {
        addPileup(random, objects, kLaneTracks, kLaneEm, kLaneHadrons);
        while (objects.muons.size() < size_t(kLaneMuons))
            objects.muons.push_back(fakeMuon(random));
    } else {
        addPileup(random, objects, random.range(15, 54), random.below(8), random.below(8));
    }
    truncate(objects);
    return objects;
}

// ---------------------------------------------------------------- boundary objects
static const int kEdges[] = {-193, -192, -191, -129, -128, -127, -65, -64, -63, -2, -1,
                             0,    1,    62,   63,   64,   126,  127,  128, 190, 191, 192};
static const int kAxes[] = {-128, -64, -1, 0, 63, 64, 127};

static int edgeValue(Random& random)
{
    return kEdges[random.below(int(sizeof(kEdges) / sizeof(kEdges[0])))];
}

static Objects boundaryObjects(Random& random, int vertexZ)
{
    Objects objects;
    int axisCount = int(sizeof(kAxes) / sizeof(kAxes[0]));
    addJet(random, objects, vertexZ, kAxes[random.below(axisCount)],
           kAxes[random.below(axisCount)], random.range(100, 400));

    int count = random.range(12, 20);
    for (int i = 0; i < count; i++) {
        bool bothEdges = random.chance(50);
        bool etaEdge = bothEdges || random.chance(50);
        int eta = etaEdge ? edgeValue(random) : random.range(kBoardLow, kBoardHigh);
        int phi = (bothEdges || !etaEdge) ? edgeValue(random) : random.range(kBoardLow, kBoardHigh);
        int pt = random.range(8, 200);

        // Coordinates stay unclamped here, so -193 and 192 reach no region.
        switch (random.below(4)) {
        case 0:
        case 1:
            objects.tracks.push_back(makeTrack(pt, eta, phi,
                                               zClamp(random.chance(70) ? vertexZ + random.gaussian(3)
                                                                        : random.gaussian(110)),
                                               random.below(2), random.below(8)));
            break;
        case 2:
            if (random.chance(50))
                objects.em.push_back(makeCluster(pt, eta, phi));
            else
                objects.hadrons.push_back(makeCluster(pt, eta, phi));
            break;
        default:
            objects.muons.push_back(makeMuon(pt, eta, phi, random.below(2), random.below(16)));
            break;
        }
    }
    addPileup(random, objects, 10, 2, 2);
    truncate(objects);
    return objects;
}

// ---------------------------------------------------------------- overflow objects
struct Area {
    int etaLow, etaHigh, phiLow, phiHigh;
    const char* name;
};

// Each area lies in the core of one region, so most of its objects can become
// candidates and the candidate overflow is exercised as well.
static const Area kAreas[] = {
    {-128, -65, -128, -65, "region 0 only"},
    {64, 127, -128, -65, "region 1 only"},
    {-128, -65, 64, 127, "region 2 only"},
    {64, 127, 64, 127, "region 3 only"},
    {-64, 63, -64, 63, "all four regions"},
};

static bool inArea(const Area& area, uint64_t word)
{
    return etaOf(word) >= area.etaLow && etaOf(word) <= area.etaHigh &&
           phiOf(word) >= area.phiLow && phiOf(word) <= area.phiHigh;
}

static Objects hotspotObjects(Random& random, int vertexZ, const Area& area)
{
    Objects objects;
    int tracks = random.range(25, 40);
    for (int i = 0; i < tracks; i++) {
        int eta = random.range(area.etaLow, area.etaHigh);
        int phi = random.range(area.phiLow, area.phiHigh);
        int pt = ptClamp(8 + 16 * random.geometric() + random.below(16));
        if (random.chance(70))
            objects.tracks.push_back(vertexTrack(random, pt, eta, phi, vertexZ));
        else
            objects.tracks.push_back(pileupTrack(random, eta, phi));
    }

    int em = random.range(12, 16);
    int hadrons = random.range(12, 16);
    int muons = random.range(5, 8);
    for (int i = 0; i < em + hadrons + muons; i++) {
        int eta = random.range(area.etaLow, area.etaHigh);
        int phi = random.range(area.phiLow, area.phiHigh);
        int pt = ptClamp(8 + 16 * random.geometric() + random.below(16));
        if (i < em)
            objects.em.push_back(makeCluster(pt, eta, phi));
        else if (i < em + hadrons)
            objects.hadrons.push_back(makeCluster(pt, eta, phi));
        else
            objects.muons.push_back(makeMuon(pt, eta, phi, random.below(2), random.below(16)));
    }

    addPileup(random, objects, random.range(10, 30), random.below(6), random.below(6));
    truncate(objects);
    return objects;
}

// ---------------------------------------------------------------- lane disturbances
enum EpisodeKind { kAbsent, kSkew };

struct Episode {
    int lane;
    int first;
    int last;
    EpisodeKind kind;
    int skew;
};

enum FlipKind { kFlipSync, kFlipHeader, kFlipEmptyValid, kFlipFullValid, kFlipPayload,
                kFlipCrc, kFlipVertex, kFlipKinds };

static std::string flipName(const LanePlan& lane, int bit)
{
    if (bit < 16)
        return "sync";
    if (bit < 32)
        return "tag or status";
    if (bit >= kCrcBits)
        return "CRC";
    int slot = (bit - 32) / 64;
    std::string word = lane.words[size_t(slot)] ? "object" : "empty";
    return "slot " + std::to_string(slot) + " " + word + ((bit - 32) % 64 ? "" : " valid bit");
}

static int flipBit(Random& random, const LanePlan& lane, int kind)
{
    std::vector<int> empty, full;
    for (int slot = 0; slot < kSlots; slot++)
        (lane.words[size_t(slot)] ? full : empty).push_back(slot);

    if (kind == kFlipEmptyValid && empty.empty())
        kind = kFlipPayload;
    if ((kind == kFlipFullValid || kind == kFlipPayload) && full.empty())
        kind = kFlipCrc;

    switch (kind) {
    case kFlipSync:       return random.range(0, 15);
    case kFlipHeader:     return random.range(16, 31);
    case kFlipEmptyValid: return 32 + 64 * empty[size_t(random.below(int(empty.size())))];
    case kFlipFullValid:  return 32 + 64 * full[size_t(random.below(int(full.size())))];
    case kFlipPayload:    return 32 + 64 * full[size_t(random.below(int(full.size())))] +
                                 random.range(1, 63);
    case kFlipVertex:     return 32 + random.range(0, 10);
    default:              return random.range(kCrcBits, kFrameBits - 1);
    }
}

static void addFlip(Random& random, EventPlan& plan, int lane, int kind)
{
    LanePlan& lanePlan = plan.lanes[size_t(lane)];
    lanePlan.flips.push_back(flipBit(random, lanePlan, kind));
    if (!plan.note.empty())
        plan.note += ", ";
    plan.note += "lane " + std::to_string(lane) + " bit " + std::to_string(lanePlan.flips.back()) +
                 " flipped (" + flipName(lanePlan, lanePlan.flips.back()) + ")";
}

static std::vector<int> pickLanes(Random& random, int first, int count, int wanted)
{
    std::vector<int> lanes;
    for (int lane = first; lane < first + count; lane++)
        lanes.push_back(lane);
    for (size_t i = lanes.size(); i > 1; i--)
        std::swap(lanes[i - 1], lanes[size_t(random.below(int(i)))]);
    lanes.resize(size_t(wanted));
    return lanes;
}

static int slippedSkew(int skew, int step)
{
    return skew + step <= kSkewWindow - 1 ? skew + step : skew - step;
}

// ---------------------------------------------------------------- categories
const std::vector<std::string>& categoryNames()
{
    static const std::vector<std::string> names = {
        "pileup", "boundary", "overflow", "empty", "lostlane", "misaligned",
        "crcerror", "crcoverflow", "mixed", "edges"};
    return names;
}

constexpr int kSchedulePeriod = 36;

struct Generator {
    Random random;
    std::string category;
    std::string swapTable;
    std::array<int, kInputLanes> baseSkew{};
    std::vector<Episode> episodes;
    std::array<int, kInputLanes> busyUntil{};
    bool laneOffsets = false;

    Generator(const std::string& seed, const std::string& name, const std::string& table)
        : random(hashName(seed)), category(name), swapTable(table)
    {
        for (int& skew : baseSkew)
            skew = random.below(kSkewWindow);
        laneOffsets = category == "lostlane" || category == "mixed";
        if (category == "edges")
            edgeSkews();
    }

    void episode(int lane, int first, int last, EpisodeKind kind, int skew = 0)
    {
        episodes.push_back({lane, first, last, kind, skew});
    }

    void edgeSkews();
    void scheduleLostLanes(int start);
    void scheduleMisaligned(int start);
    EventPlan event(int number);
    void mixedDisturbances(int number, EventPlan& plan);
};

// The skews reach both ends of the receiver window and just beyond them, so
// that a receiver whose nominal frame start lies 0, 2 or 4 bits after the
// stream's still sees lanes on both edges. The lanes take them in turn, type
// by type and in a random order within a type.
void Generator::edgeSkews()
{
    static const int skews[] = {kSearchFirst, kSearchFirst + 2, kSearchFirst + 4,
                                kSearchLast, kSearchLast + 2, kSearchLast + 4};
    static const int firstLanes[] = {kTrackLane0, kEmLane0, kHadronLane0, kMuonLane0};
    static const int laneCounts[] = {kTrackLanes, kClusterLanes, kClusterLanes, kMuonLanes};
    int next = 0;
    for (int type = 0; type < kObjectTypes; type++)
        for (int lane : pickLanes(random, firstLanes[type], laneCounts[type], laneCounts[type]))
            baseSkew[size_t(lane)] = skews[next++ % 6];
}

void Generator::scheduleLostLanes(int start)
{
    std::vector<int> tracks = pickLanes(random, kTrackLane0, kTrackLanes, 4);
    int calorimeter = kEmLane0 + random.below(8);
    int hadron = kHadronLane0 + random.below(kClusterLanes);
    if (hadron == calorimeter)
        hadron = kHadronLane0 + (hadron - kHadronLane0 + 1) % kClusterLanes;

    episode(tracks[0], start + 1, start + 2, kAbsent);
    episode(calorimeter, start + 3, start + 5, kAbsent);
    episode(tracks[1], start + 4, start + 9, kAbsent);
    episode(tracks[2], start + 4, start + 9, kAbsent);
    episode(kMuonLane0, start + 6, start + 10, kAbsent);
    episode(tracks[3], start + 8, start + 17, kAbsent);
    episode(kMuonLane0 + 1, start + 13, start + 13, kAbsent);
    episode(kMuonLane0 + 2, start + 13, start + 13, kAbsent);
    for (int lane = kMuonLane0 + 1; lane < kMuonLane0 + kMuonLanes; lane++)
        episode(lane, start + 15, start + 15, kAbsent);
    episode(hadron, start + 20, start + 21, kAbsent);
}

void Generator::scheduleMisaligned(int start)
{
    std::vector<int> lanes = pickLanes(random, 0, kInputLanes, 7);
    int before = lanes[1];
    int slip = lanes[2];

    episode(lanes[0], start + 1, start + 1, kSkew, kSkewWindow);
    episode(before, start + 3, start + 3, kSkew, -1);
    episode(slip, start + 5, 1 << 30, kSkew, slippedSkew(baseSkew[size_t(slip)], 3));
    episode(lanes[3], start + 7, start + 12, kSkew, 14);
    episode(lanes[4], start + 14, start + 14, kSkew, slippedSkew(baseSkew[size_t(lanes[4])], 1));
    episode(lanes[5], start + 16, start + 17, kSkew, 20);
    episode(lanes[6], start + 20, start + 22, kSkew, (baseSkew[size_t(lanes[6])] + 5) % kSkewWindow);
}

void Generator::mixedDisturbances(int number, EventPlan& plan)
{
    auto freeLane = [&](int& lane) {
        for (int attempt = 0; attempt < 8; attempt++) {
            lane = random.below(kInputLanes);
            if (busyUntil[size_t(lane)] < number)
                return true;
        }
        return false;
    };

    int lane = 0;
    if (random.chance(12) && freeLane(lane)) {
        int length = random.range(1, 7);
        episode(lane, number, number + length - 1, kAbsent);
        busyUntil[size_t(lane)] = number + length + 24;
    }
    if (random.chance(8) && freeLane(lane)) {
        static const int skews[] = {12, 13, -9, -10, 20};
        int length = random.range(1, 3);
        episode(lane, number, number + length - 1, kSkew, skews[random.below(5)]);
        busyUntil[size_t(lane)] = number + length + 24;
    }
    if (random.chance(4) && freeLane(lane)) {
        episode(lane, number, 1 << 30, kSkew, slippedSkew(baseSkew[size_t(lane)], random.range(1, 4)));
        busyUntil[size_t(lane)] = number + 28;
    }
    if (random.chance(20)) {
        int flips = random.range(1, 2);
        for (int i = 0; i < flips; i++)
            addFlip(random, plan, random.below(kInputLanes), random.below(kFlipKinds));
    }
}

EventPlan Generator::event(int number)
{
    EventPlan plan;
    int vertexZ = std::clamp(random.gaussian(80), -300, 300);
    bool vertexValid = true;
    bool laneZeroNoVertex = false;
    Objects objects;
    const Area* hotArea = nullptr;
    int phase = number - kWarmupEvents;
    int position = phase % kSchedulePeriod;

    if (number < kWarmupEvents) {
        plan.note = number == 0 ? "warm-up, lanes first used at event 20" : "";
        if (number == 0 && category == "edges")
            plan.note += ", lanes at skews -8, -6, -4, 11, 13 and 15 for the whole file";
        objects = pileupObjects(random, vertexZ, false);
    } else if (category == "pileup" || category == "edges") {
        objects = pileupObjects(random, vertexZ, phase % 4 == 3);
        plan.note = phase % 4 == 3 ? "full occupancy" : "pileup";
    } else if (category == "boundary") {
        objects = boundaryObjects(random, vertexZ);
        plan.note = "boundary objects";
    } else if (category == "overflow" || category == "crcoverflow") {
        hotArea = &kAreas[random.below(5)];
        objects = hotspotObjects(random, vertexZ, *hotArea);
        plan.note = std::string("overflow in ") + hotArea->name;
    } else if (category == "empty") {
        if (phase % 3 == 2) {
            objects = pileupObjects(random, vertexZ, false);
            plan.note = "pileup between empty events";
        } else {
            vertexValid = phase % 3 == 0;
            plan.note = vertexValid ? "empty" : "empty, no vertex";
        }
    } else if (category == "mixed") {
        int draw = random.below(100);
        if (draw < 45) {
            objects = pileupObjects(random, vertexZ, false);
            plan.note = "pileup";
        } else if (draw < 60) {
            objects = boundaryObjects(random, vertexZ);
            plan.note = "boundary objects";
        } else if (draw < 75) {
            hotArea = &kAreas[random.below(5)];
            objects = hotspotObjects(random, vertexZ, *hotArea);
            plan.note = std::string("overflow in ") + hotArea->name;
        } else if (draw < 85) {
            plan.note = "empty";
        } else {
            objects = pileupObjects(random, vertexZ, true);
            plan.note = "full occupancy";
        }
        if (random.chance(5)) {
            vertexValid = false;
            plan.note += ", no vertex";
        }
        if (!swapTable.empty() && (phase == 10 || phase == 30)) {
            plan.swapFile = swapTable;
            plan.note += ", weight table swap";
        }
    } else {
        objects = pileupObjects(random, vertexZ, false);
        plan.note = "pileup";
    }

    // schedules
    if (number >= kWarmupEvents && position == 0) {
        if (category == "lostlane")
            scheduleLostLanes(number);
        if (category == "misaligned")
            scheduleMisaligned(number);
    }
    if (category == "misaligned" && number == 0)
        episode(random.below(kInputLanes), 0, kWarmupEvents, kSkew, 13);
    if (category == "lostlane" && number >= kWarmupEvents && position == 33)
        laneZeroNoVertex = true;

    placeObjects(random, objects, plan);
    setVertex(plan, vertexValid, vertexZ, laneOffsets);
    if (laneZeroNoVertex) {
        plan.lanes[kMuonLane0].words[0] = makeVertex(false, 0);
        plan.note += ", no vertex on lane 20";
    }

    // bit flips
    if (number >= kWarmupEvents && category == "crcerror") {
        int flips = random.range(1, 3);
        std::vector<int> lanes = pickLanes(random, 0, kInputLanes, flips);
        for (int i = 0; i < flips; i++) {
            int kind = (phase + i) % kFlipKinds;
            addFlip(random, plan, kind == kFlipVertex ? kMuonLane0 : lanes[size_t(i)], kind);
        }
    }
    if (number >= kWarmupEvents && category == "crcoverflow" && hotArea) {
        std::vector<int> hotLanes;
        for (int lane = kTrackLane0; lane < kTrackLane0 + kTrackLanes; lane++)
            for (uint64_t word : plan.lanes[size_t(lane)].words)
                if (word && inArea(*hotArea, word)) {
                    hotLanes.push_back(lane);
                    break;
                }
        static const int kinds[] = {kFlipCrc, kFlipPayload, kFlipEmptyValid, kFlipFullValid};
        if (!hotLanes.empty())
            addFlip(random, plan, hotLanes[size_t(random.below(int(hotLanes.size())))],
                    kinds[phase % 4]);
        if (phase % 2)
            addFlip(random, plan, kEmLane0 + random.below(8), kFlipPayload);
    }
    if (number >= kWarmupEvents && category == "mixed")
        mixedDisturbances(number, plan);

    // lane disturbances
    for (int lane = 0; lane < kInputLanes; lane++)
        plan.lanes[size_t(lane)].skew = baseSkew[size_t(lane)];
    for (const Episode& active : episodes) {
        if (number < active.first || number > active.last)
            continue;
        LanePlan& lanePlan = plan.lanes[size_t(active.lane)];
        std::string text = "lane " + std::to_string(active.lane);
        if (active.kind == kAbsent) {
            lanePlan.present = false;
            text += " absent";
        } else {
            lanePlan.skew = active.skew;
            text += " at skew " + std::to_string(active.skew);
        }
        if (number == active.first)
            plan.note += (plan.note.empty() ? "" : ", ") + text;
    }
    return plan;
}

bool generateCategory(const std::string& category, const std::string& seed, int events,
                      const std::string& swapTable, EventFile& file, std::string& error)
{
    const std::vector<std::string>& names = categoryNames();
    if (std::find(names.begin(), names.end(), category) == names.end()) {
        error = "unknown category '" + category + "'";
        return false;
    }
    if (events <= kWarmupEvents) {
        error = "a file needs more than " + std::to_string(kWarmupEvents) +
                " events, the first " + std::to_string(kWarmupEvents) + " being warm-up";
        return false;
    }

    Generator generator(seed, category, swapTable);
    file.events.clear();
    for (int number = 0; number < events; number++)
        file.events.push_back(buildEvent(generator.event(number), number));
    return true;
}

} // namespace pf
